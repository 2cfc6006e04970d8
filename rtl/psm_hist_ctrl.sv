// Histogram control: freeze, readout, rearm and clear sequencing, and status.
module psm_hist_ctrl
  import psm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [COMMANDS-1:0] command,

  // UPDATE STREAM
  input  logic                upd_valid,
  input  logic                upd_first,
  input  logic                upd_last,
  output logic                apply,

  // EVENTS
  input  logic                mask_trigger,
  input  logic [3:0]          mask_source,
  input  logic                overrun_event,

  // CLEAR ENGINE
  input  logic                clear_busy,
  input  logic                clear_waiting,
  output logic                clear_start,

  // LANES AND READOUT
  output logic                sweep_enable,
  output logic                rdo_start,
  output logic                readout_active,
  input  logic                rdo_done,

  // STATUS
  output logic                frozen,
  output logic                readout_busy,
  output logic                clearing,
  output logic                overrun,
  output logic [3:0]          trigger_source,
  output logic [15:0]         spectra,
  output logic [15:0]         dropped
);

  logic       freeze_pending;
  logic       readout_pending;
  logic       rearm_pending;
  logic       clear_pending;
  logic       held_freeze;       // freeze command held by a clear
  logic       held_readout;      // readout command held by a clear
  logic [2:0] drain_count;
  logic       spectrum_whole;
  logic       spectrum_dropped;

  // EVENTS OF THIS CYCLE
  logic boundary;
  logic draining;
  logic readout_claim;
  logic window_ends;
  logic window_now;
  logic freeze_now;
  logic go_live;
  logic live_now;
  logic discard;
  logic start_now;

  assign boundary = upd_valid & upd_first;
  assign draining = drain_count != 3'd0;
  assign readout_claim = readout_pending | readout_active;

  assign window_ends = boundary & clear_waiting;
  assign clear_start = clear_pending & boundary & ~clear_busy & ~readout_claim & ~mask_trigger & ~draining;
  assign window_now = (clear_busy & ~window_ends) | clear_start;

  assign freeze_now = ~frozen & (mask_trigger | (boundary & freeze_pending));
  assign go_live = frozen & boundary & rearm_pending & ~readout_claim;

  always_comb begin
    if (boundary) begin
      live_now = (~frozen & ~freeze_pending) | go_live;
    end else begin
      live_now = ~frozen;
    end
  end

  assign apply = upd_valid & live_now & ~mask_trigger & ~window_now;
  assign discard = upd_valid & live_now & ~mask_trigger & window_now;
  assign start_now = readout_pending & frozen & ~draining & ~clear_busy;

  // STATE AFTER THIS CYCLE'S EVENTS
  logic frozen_after;
  logic claim_after;

  assign frozen_after = (frozen | freeze_now) & ~go_live;
  assign claim_after = readout_claim | mask_trigger;
  assign sweep_enable = ~frozen_after & ~window_now;

  // COMMANDS
  // Freeze and readout commands that meet a clear wait for the spectrum
  // boundary that ends it, and are then taken as arriving in that cycle.
  logic cmd_freeze;
  logic cmd_readout;
  logic cmd_rearm;
  logic cmd_clear;
  logic cmd_ack;

  assign cmd_freeze = ~window_now & (command[CMD_FREEZE] | held_freeze);
  assign cmd_readout = ~window_now & (command[CMD_READOUT] | held_readout) & ~claim_after;
  assign cmd_rearm = command[CMD_REARM] & frozen_after;
  assign cmd_clear = ~window_now & command[CMD_CLEAR];
  assign cmd_ack = command[CMD_ACK];

  // HISTOGRAM STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      freeze_pending <= 1'b0;
      readout_pending <= 1'b0;
      readout_active <= 1'b0;
      rearm_pending <= 1'b0;
      clear_pending <= 1'b0;
      held_freeze <= 1'b0;
      held_readout <= 1'b0;
      drain_count <= '0;
      rdo_start <= 1'b0;
    end else begin
      frozen <= frozen_after;

      if (freeze_now) begin
        freeze_pending <= 1'b0;
      end else if (~frozen_after & (cmd_freeze | cmd_readout)) begin
        freeze_pending <= 1'b1;
      end

      if (start_now) begin
        readout_pending <= 1'b0;
      end else if (mask_trigger | cmd_readout) begin
        readout_pending <= 1'b1;
      end

      if (start_now) begin
        readout_active <= 1'b1;
      end else if (rdo_done) begin
        readout_active <= 1'b0;
      end
      rdo_start <= start_now;

      if (cmd_rearm) begin
        rearm_pending <= 1'b1;
      end else if (go_live | (cmd_freeze & frozen_after)) begin
        rearm_pending <= 1'b0;
      end

      if (clear_start) begin
        clear_pending <= 1'b0;
      end else if (cmd_clear) begin
        clear_pending <= 1'b1;
      end

      held_freeze <= window_now & (held_freeze | command[CMD_FREEZE]);
      held_readout <= window_now & (held_readout | command[CMD_READOUT]);

      if (freeze_now) begin
        drain_count <= 3'd4;
      end else if (draining) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  // STICKY FLAGS
  // An event in the same cycle as an ack is kept, because the ack cannot have
  // seen it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      trigger_source <= '0;
    end else begin
      overrun <= overrun_event | (overrun & ~cmd_ack);
      if (mask_trigger) begin
        trigger_source <= mask_source | (trigger_source & {4{~cmd_ack}});
      end else if (cmd_ack) begin
        trigger_source <= '0;
      end
    end
  end

  // SPECTRUM COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_whole <= 1'b0;
      spectrum_dropped <= 1'b0;
      spectra <= '0;
      dropped <= '0;
    end else if (upd_valid) begin
      if (upd_first) begin
        spectrum_whole <= apply;
        spectrum_dropped <= discard;
      end else begin
        spectrum_whole <= spectrum_whole & apply;
        spectrum_dropped <= spectrum_dropped | discard;
      end
      if (upd_last && !upd_first && spectrum_whole && apply) begin
        spectra <= spectra + 16'd1;
      end
      if (upd_last && !upd_first && (spectrum_dropped || discard)) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  assign readout_busy = readout_claim;
  assign clearing = clear_busy;

endmodule
