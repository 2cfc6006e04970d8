// Reset synchronizer whose flops have no reset, for the four-state check.
// Written by hand from rtl/psm_reset_sync.sv with the asynchronous clear taken off both
// stages. The stages then start unknown and only ever copy each other, so every register
// behind them stays unknown after the reset and check-xprop must fail.
module psm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= stage2;
    stage2 <= stage1;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
