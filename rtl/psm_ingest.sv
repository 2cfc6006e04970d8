// Sample capture, overlap buffer and frame scheduling ahead of the FFT.
module psm_ingest
  import psm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic                 smp_valid,
  input  logic [SMP_WIDTH-1:0] smp_i,
  input  logic [SMP_WIDTH-1:0] smp_q,
  output logic                 pt_valid,
  output logic                 pt_first,
  output logic [SMP_WIDTH-1:0] pt_re,
  output logic [SMP_WIDTH-1:0] pt_im,
  output logic                 overrun_event
);

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7 - i];
    end
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      reverse9[i] = value[8 - i];
    end
  endfunction

  // INPUT REGISTERS
  logic                   sample_valid;
  logic [2*SMP_WIDTH-1:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // The sample is taken only with its strobe, and is read only while sample_valid is high.
  logic sample_clk;

  psm_clock_gate u_gate_sample (.clk(clk), .enable(smp_valid), .scan_en(scan_en), .gclk(sample_clk));

  always_ff @(posedge sample_clk) begin
    sample_data <= {smp_i, smp_q};
  end

  // SCHEDULER STATE
  logic [9:0] written;                         // samples written from the start of the frame being read
  logic [8:0] point;                           // next point of that frame
  logic [1:0] frame;                           // that frame's number, modulo 4

  // WRITE DECISION
  // A sample of block g+2 may only take the slot that frame g has already read,
  // and a sample of block g+3 never can.
  logic [1:0] write_block;
  logic       slot_free;
  logic       write;
  logic       dropped;

  assign write_block = frame + written[9:8];
  assign slot_free = !written[9] || (!written[8] && point > {written[7:0], 1'b0});
  assign write = sample_valid && slot_free;
  assign dropped = sample_valid && !slot_free;

  // READ DECISION
  // Every point waits only for its own sample, so a late sample delays the frame. Point 0
  // included: a start gated on a later sample would hold the whole frame behind it.
  logic       read;
  logic       read_last;
  logic [1:0] read_block;

  assign read = {1'b0, reverse9(point)} < written;
  assign read_last = read && point == 9'(FFT_POINTS - 1);
  assign read_block = frame + {1'b0, point[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      point <= '0;
      frame <= '0;
    end else begin
      written <= written + {9'd0, write} - {read_last, 8'd0};
      point <= point + {8'd0, read};
      frame <= frame + {1'b0, read_last};
    end
  end

  // OVERLAP BUFFER
  // Block g sits in half g mod 2, in natural order when g/2 is even and in bit-reversed
  // order when it is odd. Point j of a frame is sample bitrev9(j), so the FFT gets its
  // input in bit-reversed order.
  logic                   write_enable;
  logic [8:0]             write_address;
  logic [2*SMP_WIDTH-1:0] write_data;
  logic                   read_enable;
  logic [8:0]             read_address;
  logic [31:0]            read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= write;
      read_enable <= read;
    end
  end

  logic write_clk;

  psm_clock_gate u_gate_write (.clk(clk), .enable(write), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge write_clk) begin
    write_address <= {write_block[0], write_block[1] ? reverse8(written[7:0]) : written[7:0]};
    write_data <= sample_data;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_address <= {read_block[0], read_block[1] ? point[8:1] : reverse8(point[8:1])};
    end
  end

  psm_sram_2p #(
    .DEPTH(512)
  ) u_ovl (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(read_enable), .rd_addr(read_address), .rd_data(read_data),
    .wr_en(write_enable), .wr_addr(write_address), .wr_data({8'd0, write_data})
  );

  // POINT OUTPUT
  logic                   read_first;
  logic                   fetch_valid;
  logic                   fetch_first;
  logic [2*SMP_WIDTH-1:0] point_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      pt_valid <= 1'b0;
      pt_first <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      read_first <= read && point == 9'd0;
      fetch_valid <= read_enable;
      fetch_first <= read_first;
      pt_valid <= fetch_valid;
      pt_first <= fetch_first;
      overrun_event <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      point_data <= read_data[2*SMP_WIDTH-1:0];
    end
  end

  assign pt_re = point_data[2*SMP_WIDTH-1:SMP_WIDTH];
  assign pt_im = point_data[SMP_WIDTH-1:0];

endmodule
