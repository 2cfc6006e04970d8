`timescale 1ns / 1ps

// Unit testbench of the collision model, with a read and a write of one word in both orders.
module sram_2p_collision_tb;

  // MACRO
  logic        a_clk = 1'b0;
  logic        a_men = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [31:0] a_dout;
  logic        b_clk = 1'b0;
  logic        b_men = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_din = '0;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(1'b0), .A_REN(a_men), .A_ADDR(a_addr),
    .A_DIN(32'd0), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM(32'd0),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
    .B_CLK(b_clk), .B_MEN(b_men), .B_WEN(b_men), .B_REN(1'b0), .B_ADDR(b_addr),
    .B_DIN(b_din), .B_DLY(1'b1), .B_DOUT(), .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR(8'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
  );

  // CHECKING
  int errors = 0;

  function automatic void expect_read(input logic [31:0] want, input string what);
    if (a_dout !== want) begin
      errors++;
      $display("ERROR: %s reads %h, expected %h", what, a_dout, want);
    end
  endfunction

  // CYCLES
  // One 10 ns cycle with a port A edge at a_edge and a port B edge at b_edge. Equal offsets
  // give one time step, and the #0 between the two clocks lets the first port's block run
  // before the second clock rises, so first_b sets the order within that step.
  task automatic cycle(input bit read, input logic [7:0] read_address, input bit write,
                       input logic [7:0] write_address, input logic [31:0] data,
                       input real a_edge = 2.0, input real b_edge = 2.0, input bit first_b = 1'b0);
    a_men = read;
    a_addr = read_address;
    b_men = write;
    b_addr = write_address;
    b_din = data;
    if (a_edge == b_edge) begin
      #(a_edge);
      if (first_b) begin
        b_clk = 1'b1;
        #0 a_clk = 1'b1;
      end else begin
        a_clk = 1'b1;
        #0 b_clk = 1'b1;
      end
      #(5.0 - a_edge);
    end else begin
      fork
        begin #(a_edge) a_clk = 1'b1; end
        begin #(b_edge) b_clk = 1'b1; end
      join
      #(5.0 - (a_edge > b_edge ? a_edge : b_edge));
    end
    a_clk = 1'b0;
    b_clk = 1'b0;
    #5.0;
  endtask

  // CASES
  initial begin
    cycle(1'b0, 8'd0, 1'b1, 8'd5, 32'h0000_0011);
    cycle(1'b1, 8'd5, 1'b0, 8'd0, 32'h0);
    expect_read(32'h0000_0011, "word 5 after its write");

    cycle(1'b1, 8'd5, 1'b1, 8'd5, 32'h0000_0022);
    expect_read('x, "word 5 on one edge, port A first");
    cycle(1'b1, 8'd5, 1'b0, 8'd0, 32'h0);
    expect_read(32'h0000_0022, "word 5 after the colliding write");

    cycle(1'b1, 8'd5, 1'b1, 8'd5, 32'h0000_0033, 2.0, 2.0, 1'b1);
    expect_read('x, "word 5 on one edge, port B first");

    cycle(1'b1, 8'd5, 1'b1, 8'd5, 32'h0000_0044, 2.0, 2.18);
    expect_read('x, "word 5 with port A 0.18 ns ahead");

    cycle(1'b1, 8'd5, 1'b1, 8'd5, 32'h0000_0055, 2.18, 2.0);
    expect_read('x, "word 5 with port B 0.18 ns ahead");

    cycle(1'b1, 8'd5, 1'b1, 8'd6, 32'h0000_0066);
    expect_read(32'h0000_0055, "word 5 beside a write of word 6");

    cycle(1'b1, 8'd6, 1'b1, 8'd5, 32'h0000_0077);
    expect_read(32'h0000_0066, "word 6 read in the cycle after its write");

    cycle(1'b0, 8'd5, 1'b1, 8'd5, 32'h0000_0088);
    expect_read(32'h0000_0066, "output held with port A idle");

    cycle(1'b1, 8'd5, 1'b0, 8'd5, 32'h0);
    expect_read(32'h0000_0088, "word 5 after the idle cycle");

    if (u_sram.u_core.count != 4 || sram_collision_pkg::total != 4) begin
      errors++;
      $display("ERROR: %0d collisions counted, expected 4", u_sram.u_core.count);
    end

    if (errors == 0) begin
      $display("UNIT PASS: collision model");
    end else begin
      $display("UNIT FAIL: collision model, %0d errors", errors);
      $error("the collision model misbehaves");
    end
    $finish;
  end

endmodule
