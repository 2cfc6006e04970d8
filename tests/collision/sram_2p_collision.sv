`timescale 1ns / 1ps

// Two-port SRAM macros whose read returns X when the other port writes the same word in that cycle.
package sram_collision_pkg;
  int total;
  int instances;
  int reported;
endpackage

module sram_2p_collision #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 10,
  // Edges closer than the window are one cycle. It covers port A's lead over port B in the
  // layout and stays far below a clock period.
  parameter real WINDOW_NS = 1.0
) (
  input  logic                  A_CLK, A_MEN, A_WEN, A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  input  logic                  A_DLY,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic [DATA_WIDTH-1:0] A_BM,
  input  logic                  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN, A_BIST_BM,
  input  logic                  B_CLK, B_MEN, B_WEN, B_REN,
  input  logic [ADDR_WIDTH-1:0] B_ADDR,
  input  logic [DATA_WIDTH-1:0] B_DIN,
  input  logic                  B_DLY,
  output logic [DATA_WIDTH-1:0] B_DOUT,
  input  logic [DATA_WIDTH-1:0] B_BM,
  input  logic                  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] B_BIST_DIN, B_BIST_BM
);

  // PORT SELECT
  // Index 0 is port A and index 1 port B. The BIST inputs take over a port, its clock
  // included, while that port's BIST_EN is high.
  logic [1:0]                 clock;
  logic [1:0]                 enable;
  logic [1:0]                 write;
  logic [1:0]                 read;
  logic [1:0][ADDR_WIDTH-1:0] address;
  logic [1:0][DATA_WIDTH-1:0] data_in;
  logic [1:0][DATA_WIDTH-1:0] mask;
  logic [1:0][DATA_WIDTH-1:0] data_out;

  assign clock[0]   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable[0]  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write[0]   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read[0]    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_in[0] = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask[0]    = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign clock[1]   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign enable[1]  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign write[1]   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign read[1]    = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign address[1] = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign data_in[1] = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign mask[1]    = B_BIST_EN ? B_BIST_BM   : B_BM;

  assign A_DOUT = data_out[0];
  assign B_DOUT = data_out[1];

  // ARRAY AND ACCESS RECORD
  logic [DATA_WIDTH-1:0] memory [2**ADDR_WIDTH];
  realtime               read_time [2] = '{-1.0e30, -1.0e30};
  realtime               write_time [2] = '{-1.0e30, -1.0e30};
  logic [ADDR_WIDTH-1:0] read_address [2];
  logic [ADDR_WIDTH-1:0] write_address [2];
  int                    count = 0;

  // PORTS
  // Each side checks the other's last access when its own edge comes, so a read and a write
  // on one edge are caught in whichever order the two blocks run, and counted once. The X is
  // scheduled after the read's own update of the output, so it wins in both orders.
  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam int OTHER = 1 - p;

    always @(posedge clock[p]) begin
      logic [DATA_WIDTH-1:0] merged;
      if (enable[p] == 1'b1 && write[p] == 1'b1) begin
        merged = (memory[address[p]] & ~mask[p]) | (data_in[p] & mask[p]);
        memory[address[p]] <= merged;
        if (read[p] == 1'b1) data_out[p] <= merged;
        write_time[p] = $realtime;
        write_address[p] = address[p];
        if ($realtime - read_time[OTHER] < WINDOW_NS && read_address[OTHER] == address[p]) begin
          data_out[OTHER] <= 'x;
          count++;
          sram_collision_pkg::total++;
        end
      end else if (enable[p] == 1'b1 && read[p] == 1'b1) begin
        data_out[p] <= memory[address[p]];
        read_time[p] = $realtime;
        read_address[p] = address[p];
        if ($realtime - write_time[OTHER] < WINDOW_NS && write_address[OTHER] == address[p]) begin
          data_out[p] <= 'x;
          count++;
          sram_collision_pkg::total++;
        end
      end
    end
  end

  // REPORT
  // The last macro to close prints the sum over all of them.
  initial sram_collision_pkg::instances++;

  final begin
    if (count > 0) $display("SRAM collisions in %m: %0d", count);
    sram_collision_pkg::reported++;
    if (sram_collision_pkg::reported == sram_collision_pkg::instances) begin
      $display("SRAM collisions: %0d", sram_collision_pkg::total);
    end
  end

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN,
  input  [9:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [9:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);

  sram_2p_collision #(.DATA_WIDTH(32), .ADDR_WIDTH(10)) u_core (.*);

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);

  sram_2p_collision #(.DATA_WIDTH(32), .ADDR_WIDTH(9)) u_core (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);

  sram_2p_collision #(.DATA_WIDTH(32), .ADDR_WIDTH(8)) u_core (.*);

endmodule
