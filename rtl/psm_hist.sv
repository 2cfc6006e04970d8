// Persistence histogram: six banks, their read registers and port arbitration.
module psm_hist
  import psm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,

  // SETTINGS AND COMMANDS
  input  logic [2:0]          decay_shift,
  input  logic [15:0]         sweep_interval,
  input  logic [COMMANDS-1:0] command,

  // UPDATE STREAM
  input  logic                upd_valid,
  input  logic                upd_first,
  input  logic                upd_last,
  input  logic [8:0]          upd_bin,
  input  logic [5:0]          upd_row,

  // MASKS AND EVENTS
  output logic                count_enable,
  input  logic                mask_trigger,
  input  logic [3:0]          mask_source,
  input  logic                overrun_event,

  // READOUT
  output logic                rdo_start,
  input  logic                rdo_done,
  input  logic                rdo_issue,
  input  logic [12:0]         rdo_word,
  output logic                rdo_rvalid,
  output logic [31:0]         rdo_rdata,

  // STATUS
  output logic                frozen,
  output logic                readout_busy,
  output logic                clearing,
  output logic                overrun,
  output logic [3:0]          trigger_source,
  output logic [15:0]         spectra,
  output logic [15:0]         dropped
);

  // CONTROL
  logic apply;
  logic clear_start;
  logic clear_busy;
  logic clear_waiting;
  logic clear_write;
  logic [9:0] clear_addr;
  logic sweep_enable;
  logic readout_active;

  psm_hist_ctrl u_ctrl (
    .clk(clk), .rst_n(rst_n), .command(command),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(upd_last), .apply(apply),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .overrun_event(overrun_event),
    .clear_busy(clear_busy), .clear_waiting(clear_waiting), .clear_start(clear_start),
    .sweep_enable(sweep_enable), .rdo_start(rdo_start), .readout_active(readout_active),
    .rdo_done(rdo_done),
    .frozen(frozen), .readout_busy(readout_busy), .clearing(clearing), .overrun(overrun),
    .trigger_source(trigger_source), .spectra(spectra), .dropped(dropped)
  );

  assign count_enable = apply;

  psm_hist_clear u_clear (
    .clk(clk), .rst_n(rst_n), .start(clear_start), .boundary(upd_valid & upd_first),
    .busy(clear_busy), .waiting(clear_waiting), .write_en(clear_write), .write_addr(clear_addr)
  );

  // SWEEPER
  logic       sweep_request;
  logic       sweep_taken;
  logic [2:0] sweep_bank;
  logic [9:0] sweep_addr;

  psm_hist_sweep u_sweep (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(sweep_enable), .interval(sweep_interval),
    .taken(sweep_taken), .request(sweep_request), .bank(sweep_bank), .addr(sweep_addr)
  );

  // LANES
  logic             read_issue;
  logic [12:0]      issue_word;
  logic [5:0][31:0] read_data;
  logic             update_read_en;
  logic [2:0]       update_read_bank;
  logic [9:0]       update_read_addr;
  logic             sweep_read_en;
  logic [2:0]       sweep_read_bank;
  logic [9:0]       sweep_read_addr;
  logic             update_write_en;
  logic [2:0]       update_write_bank;
  logic [9:0]       update_write_addr;
  logic [31:0]      update_write_data;
  logic             sweep_write_en;
  logic [2:0]       sweep_write_bank;
  logic [9:0]       sweep_write_addr;
  logic [31:0]      sweep_write_data;

  assign read_issue = rdo_issue & readout_active;

  // The word select follows readout_active rather than rdo_issue, because no
  // update is applied during a readout, and this keeps rdo_issue off the
  // bank computation.
  assign issue_word = readout_active ? rdo_word : {upd_row, upd_bin[8:2]};

  psm_hist_pipe u_pipe (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .decay_shift(decay_shift),
    .update_issue(apply), .read_issue(read_issue), .issue_word(issue_word), .issue_lane(upd_bin[1:0]),
    .sweep_request(sweep_request), .sweep_bank(sweep_bank), .sweep_addr(sweep_addr),
    .sweep_taken(sweep_taken),
    .read_data(read_data),
    .update_read_en(update_read_en), .update_read_bank(update_read_bank),
    .update_read_addr(update_read_addr),
    .sweep_read_en(sweep_read_en), .sweep_read_bank(sweep_read_bank),
    .sweep_read_addr(sweep_read_addr),
    .update_write_en(update_write_en), .update_write_bank(update_write_bank),
    .update_write_addr(update_write_addr), .update_write_data(update_write_data),
    .sweep_write_en(sweep_write_en), .sweep_write_bank(sweep_write_bank),
    .sweep_write_addr(sweep_write_addr), .sweep_write_data(sweep_write_data),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata)
  );

  // BANK PORT SELECT
  // The two lanes always use different banks in one cycle, and the clear
  // engine runs only while both lanes are stopped.
  logic [5:0]       bank_read_en;
  logic [5:0][9:0]  bank_read_addr;
  logic [5:0]       bank_write_en;
  logic [5:0][9:0]  bank_write_addr;
  logic [5:0][31:0] bank_write_data;
  logic [5:0]       read_pending;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      if (update_read_en && update_read_bank == 3'(b)) begin
        bank_read_en[b] = 1'b1;
        bank_read_addr[b] = update_read_addr;
      end else begin
        bank_read_en[b] = sweep_read_en & (sweep_read_bank == 3'(b));
        bank_read_addr[b] = sweep_read_addr;
      end

      if (clear_write) begin
        bank_write_en[b] = 1'b1;
        bank_write_addr[b] = clear_addr;
        bank_write_data[b] = '0;
      end else if (update_write_en && update_write_bank == 3'(b)) begin
        bank_write_en[b] = 1'b1;
        bank_write_addr[b] = update_write_addr;
        bank_write_data[b] = update_write_data;
      end else begin
        bank_write_en[b] = sweep_write_en & (sweep_write_bank == 3'(b));
        bank_write_addr[b] = sweep_write_addr;
        bank_write_data[b] = sweep_write_data;
      end
    end
  end

  // BANKS
  logic [5:0][31:0] bank_dout;

  psm_sram_2p #(.DEPTH(1024)) u_bank0 (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(bank_read_en[0]), .rd_addr(bank_read_addr[0]), .rd_data(bank_dout[0]),
    .wr_en(bank_write_en[0]), .wr_addr(bank_write_addr[0]), .wr_data(bank_write_data[0])
  );

  psm_sram_2p #(.DEPTH(1024)) u_bank1 (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(bank_read_en[1]), .rd_addr(bank_read_addr[1]), .rd_data(bank_dout[1]),
    .wr_en(bank_write_en[1]), .wr_addr(bank_write_addr[1]), .wr_data(bank_write_data[1])
  );

  psm_sram_2p #(.DEPTH(1024)) u_bank2 (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(bank_read_en[2]), .rd_addr(bank_read_addr[2]), .rd_data(bank_dout[2]),
    .wr_en(bank_write_en[2]), .wr_addr(bank_write_addr[2]), .wr_data(bank_write_data[2])
  );

  psm_sram_2p #(.DEPTH(1024)) u_bank3 (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(bank_read_en[3]), .rd_addr(bank_read_addr[3]), .rd_data(bank_dout[3]),
    .wr_en(bank_write_en[3]), .wr_addr(bank_write_addr[3]), .wr_data(bank_write_data[3])
  );

  psm_sram_2p #(.DEPTH(1024)) u_bank4 (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(bank_read_en[4]), .rd_addr(bank_read_addr[4]), .rd_data(bank_dout[4]),
    .wr_en(bank_write_en[4]), .wr_addr(bank_write_addr[4]), .wr_data(bank_write_data[4])
  );

  psm_sram_2p #(.DEPTH(1024)) u_bank5 (
    .clk(clk), .scan_mode(scan_mode),
    .rd_en(bank_read_en[5]), .rd_addr(bank_read_addr[5]), .rd_data(bank_dout[5]),
    .wr_en(bank_write_en[5]), .wr_addr(bank_write_addr[5]), .wr_data(bank_write_data[5])
  );

  // READ REGISTERS
  // Each bank's read register sits at the macro outputs and takes the word
  // only in the cycle after a read, on its own gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= bank_read_en;
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_read
    logic        read_clk;
    logic [31:0] word;

    psm_clock_gate u_gate (
      .clk(clk), .enable(read_pending[b]), .scan_en(scan_en), .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= bank_dout[b];
    end

    assign read_data[b] = word;
  end

endmodule
