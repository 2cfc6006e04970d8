// Two-port SRAM wrapper: port A reads, port B writes.
module psm_sram_2p #(
  parameter int DEPTH = 1024,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  scan_mode,
  input  logic                  rd_en,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  output logic [31:0]           rd_data,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [31:0]           wr_data
);

  // Memory enables are held low in scan mode so that shifting never writes or reads a macro.
  // The read and write selects follow the enables, because the macro draws power on every
  // clock edge at an idle port whose select is high.
  logic rd_men;
  logic wr_men;

  assign rd_men = rd_en & ~scan_mode;
  assign wr_men = wr_en & ~scan_mode;

  if (DEPTH == 1024) begin : g_1024
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(rd_men), .A_WEN(1'b0), .A_REN(rd_men), .A_ADDR(rd_addr),
      .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(rd_data), .A_BM(32'd0),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(wr_men), .B_WEN(wr_men), .B_REN(1'b0), .B_ADDR(wr_addr),
      .B_DIN(wr_data), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end else if (DEPTH == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(rd_men), .A_WEN(1'b0), .A_REN(rd_men), .A_ADDR(rd_addr),
      .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(rd_data), .A_BM(32'd0),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(wr_men), .B_WEN(wr_men), .B_REN(1'b0), .B_ADDR(wr_addr),
      .B_DIN(wr_data), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(rd_men), .A_WEN(1'b0), .A_REN(rd_men), .A_ADDR(rd_addr),
      .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(rd_data), .A_BM(32'd0),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(wr_men), .B_WEN(wr_men), .B_REN(1'b0), .B_ADDR(wr_addr),
      .B_DIN(wr_data), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end

endmodule
