// Nine three-flop scan chains with the ports of psm, for the scan check's failure cases.
// Copied from scan_stuck_flop.v with its reset edit undone, and edited by hand: chain5_flop1
// is a plain flop taken out of its chain, which now runs from chain5_flop0 to chain5_flop2,
// and a spare flop with its clock tied sits beside the chains. check-scan must refuse the
// plain flop and accept the spare.
module psm (clk, rst_n, ring_clk, ring_rst_n, smp_valid, smp_i, smp_q, rd_valid, rd_data, rd_last,
    rd_ready, trig_pulse, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, scan_en,
    scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input smp_valid;
 input [11:0] smp_i;
 input [11:0] smp_q;
 output rd_valid;
 output [31:0] rd_data;
 output rd_last;
 input rd_ready;
 output trig_pulse;
 input [7:0] ring_in_data;
 input ring_in_frame;
 output [7:0] ring_out_data;
 output ring_out_frame;
 input scan_en;
 input scan_mode;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire low;
 wire high;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dfrbpq_1 spare_g00_flop0 (.CLK(low), .D(low), .RESET_B(high));
 assign rd_valid = low;
 assign rd_data = 32'd0;
 assign rd_last = low;
 assign trig_pulse = low;
 assign ring_out_data = 8'd0;
 assign ring_out_frame = low;

 wire chain0_flop0_q;
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 wire chain0_flop1_q;
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain0_flop0_q), .SCE(scan_en));
 wire chain0_flop2_q;
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain0_flop1_q), .SCE(scan_en));
 assign scan_out[0] = chain0_flop2_q;

 wire chain1_flop0_q;
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 wire chain1_flop1_q;
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain1_flop0_q), .SCE(scan_en));
 wire chain1_flop1_n;
 sg13g2_inv_1 chain1_flop1_inverter (.Y(chain1_flop1_n), .A(chain1_flop1_q));
 wire chain1_flop2_q;
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain1_flop1_n), .SCE(scan_en));
 assign scan_out[1] = chain1_flop2_q;

 wire chain2_flop0_q;
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
 wire chain2_flop1_q;
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain2_flop0_q), .SCE(scan_en));
 wire chain2_flop2_q;
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain2_flop1_q), .SCE(scan_en));
 assign scan_out[2] = chain2_flop2_q;

 wire chain3_flop0_q;
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
 wire chain3_flop0_b;
 sg13g2_buf_1 chain3_flop0_buffer (.X(chain3_flop0_b), .A(chain3_flop0_q));
 wire chain3_flop1_q;
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain3_flop0_b), .SCE(scan_en));
 wire chain3_flop2_q;
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain3_flop1_q), .SCE(scan_en));
 assign scan_out[3] = chain3_flop2_q;

 wire chain4_flop0_q;
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
 wire chain4_flop1_q;
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain4_flop0_q), .SCE(scan_en));
 wire chain4_flop2_q;
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain4_flop1_q), .SCE(scan_en));
 assign scan_out[4] = chain4_flop2_q;

 wire chain5_flop0_q;
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
 wire chain5_flop1_q;
 sg13g2_dfrbpq_1 chain5_flop1 (.Q(chain5_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n));
 wire chain5_flop2_q;
 sg13g2_sdfrbpq_1 chain5_flop2 (.Q(chain5_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain5_flop0_q), .SCE(scan_en));
 assign scan_out[5] = chain5_flop2_q;

 wire chain6_flop0_q;
 sg13g2_sdfrbpq_1 chain6_flop0 (.Q(chain6_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
 wire chain6_flop1_q;
 sg13g2_sdfrbpq_1 chain6_flop1 (.Q(chain6_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain6_flop0_q), .SCE(scan_en));
 wire chain6_flop2_q;
 sg13g2_sdfrbpq_1 chain6_flop2 (.Q(chain6_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain6_flop1_q), .SCE(scan_en));
 assign scan_out[6] = chain6_flop2_q;

 wire chain7_flop0_q;
 sg13g2_sdfrbpq_1 chain7_flop0 (.Q(chain7_flop0_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
 wire chain7_flop1_q;
 sg13g2_sdfrbpq_1 chain7_flop1 (.Q(chain7_flop1_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain7_flop0_q), .SCE(scan_en));
 wire chain7_flop2_q;
 sg13g2_sdfrbpq_1 chain7_flop2 (.Q(chain7_flop2_q), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain7_flop1_q), .SCE(scan_en));
 assign scan_out[7] = chain7_flop2_q;

 wire chain8_flop0_q;
 sg13g2_sdfrbpq_1 chain8_flop0 (.Q(chain8_flop0_q), .CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(scan_in[8]), .SCE(scan_en));
 wire chain8_flop1_q;
 sg13g2_sdfrbpq_1 chain8_flop1 (.Q(chain8_flop1_q), .CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(chain8_flop0_q), .SCE(scan_en));
 wire chain8_flop2_q;
 sg13g2_sdfrbpq_1 chain8_flop2 (.Q(chain8_flop2_q), .CLK(ring_clk), .D(low), .RESET_B(ring_rst_n), .SCD(chain8_flop1_q), .SCE(scan_en));
 assign scan_out[8] = chain8_flop2_q;

endmodule
