// Single-port 64x64 SRAM wrapper.
module psm_sram_1p (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        wr,
  input  logic [5:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic men;

  assign men = en & ~scan_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wr), .A_REN(~wr), .A_ADDR(addr),
    .A_DIN(wr_data), .A_DLY(1'b1), .A_DOUT(rd_data), .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR(6'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
  );

endmodule
