// Two-port SRAM wrapper with word 0 of the 1024-word banks in flops, for equivalence proofs.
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
  logic rd_men;
  logic wr_men;

  assign rd_men = rd_en & ~scan_mode;
  assign wr_men = wr_en & ~scan_mode;

  if (DEPTH == 1024) begin : g_1024
    // Word 0 is held in flops and the macro stores the other words. Its write port is
    // enabled for them alone, and its write address and data are zero while it is idle.
    logic        word0_write;
    logic        macro_write;
    logic [31:0] word0;
    logic [31:0] word0_read;
    logic        read_word0;
    logic [31:0] macro_data;

    assign word0_write = wr_men & (wr_addr == '0);
    assign macro_write = wr_men & (wr_addr != '0);

    always_ff @(posedge clk) begin
      if (word0_write) begin
        word0 <= wr_data;
      end
      if (rd_men) begin
        read_word0 <= rd_addr == '0;
      end
      if (rd_men && rd_addr == '0) begin
        word0_read <= word0;
      end
    end

    assign rd_data = read_word0 ? word0_read : macro_data;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(rd_men), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(rd_addr),
      .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(macro_data), .A_BM(32'd0),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(macro_write), .B_WEN(1'b1), .B_REN(1'b0), .B_ADDR(macro_write ? wr_addr : '0),
      .B_DIN(macro_write ? wr_data : 32'd0), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end else if (DEPTH == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(rd_men), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(rd_addr),
      .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(rd_data), .A_BM(32'd0),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(wr_men), .B_WEN(1'b1), .B_REN(1'b0), .B_ADDR(wr_addr),
      .B_DIN(wr_data), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk), .A_MEN(rd_men), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(rd_addr),
      .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(rd_data), .A_BM(32'd0),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
      .B_CLK(clk), .B_MEN(wr_men), .B_WEN(1'b1), .B_REN(1'b0), .B_ADDR(wr_addr),
      .B_DIN(wr_data), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );
  end

endmodule
