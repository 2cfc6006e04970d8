// Masks, histogram and readout of psm, wired as in the top, with the update stream and settings as ports.
module psm_readout_scope
  import psm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,

  // SETTINGS AND COMMANDS
  input  mask_cfg_t [3:0]     masks,
  input  logic [2:0]          decay_shift,
  input  logic [15:0]         sweep_interval,
  input  logic [COMMANDS-1:0] command,

  // UPDATE STREAM
  input  logic                upd_valid,
  input  logic                upd_first,
  input  logic                upd_last,
  input  logic [8:0]          upd_bin,
  input  logic [5:0]          upd_row,
  input  logic                overrun_event,

  // READOUT STREAM
  output logic                rd_valid,
  output logic [31:0]         rd_data,
  output logic                rd_last,
  input  logic                rd_ready,

  // TRIGGER AND STATUS
  output logic                trig_pulse,
  output logic                frozen,
  output logic                readout_busy,
  output logic                clearing,
  output logic                overrun,
  output logic [3:0]          trigger_source,
  output logic [15:0]         spectra,
  output logic [15:0]         dropped
);

  // MASKS
  logic       count_enable;
  logic       mask_trigger;
  logic [3:0] mask_source;

  psm_masks u_masks (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .masks(masks),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .trig_pulse(trig_pulse)
  );

  // HISTOGRAM
  logic        rdo_start;
  logic        rdo_done;
  logic        rdo_issue;
  logic [12:0] rdo_word;
  logic        rdo_rvalid;
  logic [31:0] rdo_rdata;

  psm_hist u_hist (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
    .decay_shift(decay_shift), .sweep_interval(sweep_interval), .command(command),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(upd_last),
    .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .overrun_event(overrun_event),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .frozen(frozen), .readout_busy(readout_busy), .clearing(clearing),
    .overrun(overrun), .trigger_source(trigger_source),
    .spectra(spectra), .dropped(dropped)
  );

  // READOUT
  psm_readout u_readout (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready)
  );

endmodule
