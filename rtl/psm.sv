// Persistence spectrum monitor top level.
module psm
  import psm_pkg::*;
#(
  parameter logic [7:0] NODE_ADDR = 8'h2C
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // SAMPLES
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  // READOUT STREAM
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        rd_ready,

  // TRIGGER
  output logic        trig_pulse,

  // REGISTER RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  psm_reset_sync u_core_reset_sync (
    .clk(clk), .rst_in_n(rst_n), .scan_mode(scan_mode), .rst_out_n(core_rst_n)
  );

  psm_reset_sync u_ring_reset_sync (
    .clk(ring_clk), .rst_in_n(ring_rst_n), .scan_mode(scan_mode), .rst_out_n(ring_core_rst_n)
  );

  // Chains are stitched in the layout; the ports stay low until then.
  assign scan_out = 9'd0;

  // INGEST
  logic                 pt_valid;
  logic                 pt_first;
  logic [SMP_WIDTH-1:0] pt_re;
  logic [SMP_WIDTH-1:0] pt_im;
  logic                 overrun_event;

  psm_ingest u_ingest (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q),
    .pt_valid(pt_valid), .pt_first(pt_first), .pt_re(pt_re), .pt_im(pt_im),
    .overrun_event(overrun_event)
  );

  // FFT
  logic                 bin_valid;
  logic [8:0]           bin_index;
  logic [FFT_WIDTH-1:0] bin_re;
  logic [FFT_WIDTH-1:0] bin_im;

  psm_fft u_fft (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
    .pt_valid(pt_valid), .pt_first(pt_first), .pt_re(pt_re), .pt_im(pt_im),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im)
  );

  // WINDOW
  logic                 win_valid;
  logic [8:0]           win_index;
  logic [FFT_WIDTH-1:0] win_re;
  logic [FFT_WIDTH-1:0] win_im;

  psm_window u_window (
    .clk(clk), .rst_n(core_rst_n),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
    .win_valid(win_valid), .win_index(win_index), .win_re(win_re), .win_im(win_im)
  );

  // MAGNITUDE
  cfg_image_t cfg;
  logic       upd_valid;
  logic       upd_first;
  logic       upd_last;
  logic [8:0] upd_bin;
  logic [5:0] upd_row;

  psm_magnitude u_magnitude (
    .clk(clk), .rst_n(core_rst_n), .ref_level(cfg.ref_level),
    .win_valid(win_valid), .win_index(win_index), .win_re(win_re), .win_im(win_im),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(upd_last),
    .upd_bin(upd_bin), .upd_row(upd_row)
  );

  // MASKS
  logic [COMMANDS-1:0] command;
  logic       count_enable;
  logic       mask_trigger;
  logic [3:0] mask_source;

  psm_masks u_masks (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en), .masks(cfg.masks),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable), .ack(command[CMD_ACK]),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .trig_pulse(trig_pulse)
  );

  // HISTOGRAM
  logic                rdo_start;
  logic                rdo_done;
  logic                rdo_issue;
  logic [12:0]         rdo_word;
  logic                rdo_rvalid;
  logic [31:0]         rdo_rdata;
  status_image_t       status;

  psm_hist u_hist (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
    .decay_shift(cfg.decay_shift), .sweep_interval(cfg.sweep_interval), .command(command),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(upd_last),
    .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .overrun_event(overrun_event),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .frozen(status.frozen), .readout_busy(status.readout_busy), .clearing(status.clearing),
    .overrun(status.overrun), .trigger_source(status.trigger_source),
    .spectra(status.spectra), .dropped(status.dropped)
  );

  // READOUT
  psm_readout u_readout (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready)
  );

  // REGISTER RING
  cfg_image_t    ring_cfg;
  status_image_t ring_status;

  psm_ring_node #(.NODE_ADDR(NODE_ADDR)) u_ring_node (
    .ring_clk(ring_clk), .ring_rst_n(ring_core_rst_n), .scan_en(scan_en),
    .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .cfg(ring_cfg), .status(ring_status)
  );

  // CROSSINGS
  psm_cfg_cdc u_cfg_cdc (
    .clk(clk), .rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_core_rst_n),
    .scan_en(scan_en),
    .ring_cfg(ring_cfg), .ring_status(ring_status),
    .cfg(cfg), .command(command),
    .status_in(status), .commands_done(status.commands_done)
  );

endmodule
