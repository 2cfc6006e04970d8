// Four density masks over the update stream, and the trigger pulse.
module psm_masks
  import psm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  mask_cfg_t [3:0] masks,

  // UPDATE STREAM
  input  logic            upd_valid,
  input  logic            upd_first,
  input  logic [8:0]      upd_bin,
  input  logic [5:0]      upd_row,
  input  logic            count_enable,
  input  logic            ack,

  // TRIGGER
  output logic            mask_trigger,
  output logic [3:0]      mask_source,
  output logic            trig_pulse
);

  logic [3:0][9:0] count;   // hits in the spectrum so far, 512 at most
  logic [3:0][9:0] base;
  logic [3:0]      hit;
  logic [3:0]      fire;

  // MATCH AND CROSSING
  // A mask fires on the hit that takes its count from THRESH to THRESH + 1.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      base[n] = upd_first ? 10'd0 : count[n];
      hit[n] = count_enable
             & (upd_bin >= masks[n].bin_lo) & (upd_bin <= masks[n].bin_hi)
             & (upd_row >= masks[n].row_lo) & (upd_row <= masks[n].row_hi);
      fire[n] = hit[n] & masks[n].enable & (base[n] == masks[n].threshold);
    end
  end

  // COUNTS
  // Each mask's count sits behind a gate of its own that opens on an update that it
  // counts or that starts a spectrum. The gates also open while reset is asserted, so
  // that the counts take their reset values in simulation from any start state.
  for (genvar n = 0; n < 4; n++) begin : g_count
    logic       gate_enable;
    logic       count_clk;
    logic [9:0] value;

    assign gate_enable = (upd_valid & (upd_first | hit[n])) | ~rst_n;

    psm_clock_gate u_gate (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(count_clk));

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (upd_first) begin
        value <= 10'(hit[n]);
      end else begin
        value <= value + 10'd1;
      end
    end

    assign count[n] = value;
  end

  // TRIGGER
  // trig_pulse is a flop of its own, because it is placed at the east edge
  // next to its port, away from mask_trigger's loads. It holds until an ack. An ack in
  // the trigger's first cycle (mask_trigger high) has not seen it, so it is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_trigger <= 1'b0;
      mask_source <= '0;
      trig_pulse <= 1'b0;
    end else begin
      mask_trigger <= |fire;
      mask_source <= fire;
      trig_pulse <= (|fire) | mask_trigger | (trig_pulse & ~ack);
    end
  end

endmodule
