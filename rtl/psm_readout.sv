// Snapshot read sequencing and the readout stream's output buffer.
module psm_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // HISTOGRAM SIDE
  input  logic        rdo_start,
  output logic        rdo_done,
  output logic        rdo_issue,
  output logic [12:0] rdo_word,
  input  logic        rdo_rvalid,
  input  logic [31:0] rdo_rdata,

  // STREAM
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        rd_ready
);

  localparam int DEPTH = 8;
  localparam logic [12:0] WORDS = 13'd6144;

  logic                   active;
  logic [12:0]            issued;       // words issued so far
  logic [3:0]             write_ptr;    // words written, modulo 16
  logic [3:0]             read_base;    // words loaded into the port flops before the last edge
  logic                   loaded;       // port flops took a new value at the last edge
  logic [DEPTH-1:0][32:0] buffer;

  // BUFFER LEVEL
  // rd_ready only selects whether the port flops load. Everything else learns
  // of a transfer one cycle later through loaded, which keeps the path from
  // the port to a single gate.
  logic [3:0] read_ptr;
  logic [3:0] outstanding;
  logic       available;
  logic       last_in;
  logic       load;

  assign read_ptr = read_base + 4'(loaded & rd_valid);
  assign outstanding = issued[3:0] - read_ptr;
  assign available = write_ptr != read_ptr;
  assign last_in = (issued == WORDS) & (write_ptr + 4'd1 == issued[3:0]);
  assign load = rd_ready | ~rd_valid;

  // ISSUE
  // Every issued word has a buffer slot waiting for it, because the
  // histogram returns reads after a fixed latency and cannot be stalled.
  assign rdo_issue = active & (issued != WORDS) & (outstanding < 4'(DEPTH));
  assign rdo_word = issued;

  // CLOCK GATES
  // The control and port flops move only during a readout. Their gate also opens while
  // reset is asserted, so that they take their reset values in simulation from any start
  // state. Between readouts rd_data holds the last word instead of reloading it.
  logic control_enable;
  logic control_clk;
  logic buffer_clk;

  assign control_enable = active | rdo_start | ~rst_n;

  psm_clock_gate u_gate_control (.clk(clk), .enable(control_enable), .scan_en(scan_en), .gclk(control_clk));
  psm_clock_gate u_gate_buffer (.clk(clk), .enable(rdo_rvalid), .scan_en(scan_en), .gclk(buffer_clk));

  // CONTROL
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued <= '0;
      write_ptr <= '0;
      read_base <= '0;
      loaded <= 1'b0;
      rdo_done <= 1'b0;
    end else begin
      if (rdo_start) begin
        active <= 1'b1;
        issued <= '0;
        write_ptr <= '0;
        read_base <= '0;
      end else begin
        if (rdo_done) begin
          active <= 1'b0;
        end
        if (rdo_issue) begin
          issued <= issued + 13'd1;
        end
        if (rdo_rvalid) begin
          write_ptr <= write_ptr + 4'd1;
        end
        read_base <= read_ptr;
      end
      loaded <= load;
      rdo_done <= rd_valid & rd_ready & rd_last;
    end
  end

  // STORAGE
  always_ff @(posedge buffer_clk) begin
    buffer[write_ptr[2:0]] <= {last_in, rdo_rdata};
  end

  // PORT FLOPS
  // The port flops load through a clock gate of their own rather than a load mux, so that
  // rd_ready, which arrives late in the cycle, only reaches one gate's enable.
  logic port_enable;
  logic port_clk;

  assign port_enable = control_enable & load;

  psm_clock_gate u_gate_port (.clk(clk), .enable(port_enable), .scan_en(scan_en), .gclk(port_clk));

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= available;
      rd_data <= buffer[read_ptr[2:0]][31:0];
      rd_last <= available & buffer[read_ptr[2:0]][32];
    end
  end

endmodule
