// Registers on every port of psm, for comparing its timing models with flat timing.
module psm_views_top (
    clk,
    ring_clk,
    rd_ready,
    ring_in_frame,
    ring_rst_n,
    rst_n,
    scan_en,
    scan_mode,
    smp_valid,
    ring_in_data,
    scan_in,
    smp_i,
    smp_q,
    rd_last,
    rd_valid,
    ring_out_frame,
    trig_pulse,
    rd_data,
    ring_out_data,
    scan_out
);
  input clk;
  input ring_clk;
  input rd_ready;
  input ring_in_frame;
  input ring_rst_n;
  input rst_n;
  input scan_en;
  input scan_mode;
  input smp_valid;
  input [7:0] ring_in_data;
  input [8:0] scan_in;
  input [11:0] smp_i;
  input [11:0] smp_q;
  output rd_last;
  output rd_valid;
  output ring_out_frame;
  output trig_pulse;
  output [31:0] rd_data;
  output [7:0] ring_out_data;
  output [8:0] scan_out;

  wire rd_ready_block;
  wire ring_in_frame_block;
  wire ring_rst_n_block;
  wire rst_n_block;
  wire scan_en_block;
  wire scan_mode_block;
  wire smp_valid_block;
  wire [7:0] ring_in_data_block;
  wire [8:0] scan_in_block;
  wire [11:0] smp_i_block;
  wire [11:0] smp_q_block;
  wire rd_last_block;
  wire rd_valid_block;
  wire ring_out_frame_block;
  wire trig_pulse_block;
  wire [31:0] rd_data_block;
  wire [7:0] ring_out_data_block;
  wire [8:0] scan_out_block;

  // INPUT REGISTERS
  sg13g2_dfrbpq_1 in_rd_ready (.CLK(clk), .RESET_B(1'b1), .D(rd_ready), .Q(rd_ready_block));
  sg13g2_dfrbpq_1 in_ring_in_frame (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_frame), .Q(ring_in_frame_block));
  sg13g2_dfrbpq_1 in_ring_rst_n (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_rst_n), .Q(ring_rst_n_block));
  sg13g2_dfrbpq_1 in_rst_n (.CLK(clk), .RESET_B(1'b1), .D(rst_n), .Q(rst_n_block));
  sg13g2_dfrbpq_1 in_scan_en (.CLK(clk), .RESET_B(1'b1), .D(scan_en), .Q(scan_en_block));
  sg13g2_dfrbpq_1 in_scan_mode (.CLK(clk), .RESET_B(1'b1), .D(scan_mode), .Q(scan_mode_block));
  sg13g2_dfrbpq_1 in_smp_valid (.CLK(clk), .RESET_B(1'b1), .D(smp_valid), .Q(smp_valid_block));
  sg13g2_dfrbpq_1 in_ring_in_data_0 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[0]), .Q(ring_in_data_block[0]));
  sg13g2_dfrbpq_1 in_ring_in_data_1 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[1]), .Q(ring_in_data_block[1]));
  sg13g2_dfrbpq_1 in_ring_in_data_2 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[2]), .Q(ring_in_data_block[2]));
  sg13g2_dfrbpq_1 in_ring_in_data_3 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[3]), .Q(ring_in_data_block[3]));
  sg13g2_dfrbpq_1 in_ring_in_data_4 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[4]), .Q(ring_in_data_block[4]));
  sg13g2_dfrbpq_1 in_ring_in_data_5 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[5]), .Q(ring_in_data_block[5]));
  sg13g2_dfrbpq_1 in_ring_in_data_6 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[6]), .Q(ring_in_data_block[6]));
  sg13g2_dfrbpq_1 in_ring_in_data_7 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_in_data[7]), .Q(ring_in_data_block[7]));
  sg13g2_dfrbpq_1 in_scan_in_0 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[0]), .Q(scan_in_block[0]));
  sg13g2_dfrbpq_1 in_scan_in_1 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[1]), .Q(scan_in_block[1]));
  sg13g2_dfrbpq_1 in_scan_in_2 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[2]), .Q(scan_in_block[2]));
  sg13g2_dfrbpq_1 in_scan_in_3 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[3]), .Q(scan_in_block[3]));
  sg13g2_dfrbpq_1 in_scan_in_4 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[4]), .Q(scan_in_block[4]));
  sg13g2_dfrbpq_1 in_scan_in_5 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[5]), .Q(scan_in_block[5]));
  sg13g2_dfrbpq_1 in_scan_in_6 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[6]), .Q(scan_in_block[6]));
  sg13g2_dfrbpq_1 in_scan_in_7 (.CLK(clk), .RESET_B(1'b1), .D(scan_in[7]), .Q(scan_in_block[7]));
  sg13g2_dfrbpq_1 in_scan_in_8 (.CLK(ring_clk), .RESET_B(1'b1), .D(scan_in[8]), .Q(scan_in_block[8]));
  sg13g2_dfrbpq_1 in_smp_i_0 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[0]), .Q(smp_i_block[0]));
  sg13g2_dfrbpq_1 in_smp_i_1 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[1]), .Q(smp_i_block[1]));
  sg13g2_dfrbpq_1 in_smp_i_2 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[2]), .Q(smp_i_block[2]));
  sg13g2_dfrbpq_1 in_smp_i_3 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[3]), .Q(smp_i_block[3]));
  sg13g2_dfrbpq_1 in_smp_i_4 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[4]), .Q(smp_i_block[4]));
  sg13g2_dfrbpq_1 in_smp_i_5 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[5]), .Q(smp_i_block[5]));
  sg13g2_dfrbpq_1 in_smp_i_6 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[6]), .Q(smp_i_block[6]));
  sg13g2_dfrbpq_1 in_smp_i_7 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[7]), .Q(smp_i_block[7]));
  sg13g2_dfrbpq_1 in_smp_i_8 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[8]), .Q(smp_i_block[8]));
  sg13g2_dfrbpq_1 in_smp_i_9 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[9]), .Q(smp_i_block[9]));
  sg13g2_dfrbpq_1 in_smp_i_10 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[10]), .Q(smp_i_block[10]));
  sg13g2_dfrbpq_1 in_smp_i_11 (.CLK(clk), .RESET_B(1'b1), .D(smp_i[11]), .Q(smp_i_block[11]));
  sg13g2_dfrbpq_1 in_smp_q_0 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[0]), .Q(smp_q_block[0]));
  sg13g2_dfrbpq_1 in_smp_q_1 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[1]), .Q(smp_q_block[1]));
  sg13g2_dfrbpq_1 in_smp_q_2 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[2]), .Q(smp_q_block[2]));
  sg13g2_dfrbpq_1 in_smp_q_3 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[3]), .Q(smp_q_block[3]));
  sg13g2_dfrbpq_1 in_smp_q_4 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[4]), .Q(smp_q_block[4]));
  sg13g2_dfrbpq_1 in_smp_q_5 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[5]), .Q(smp_q_block[5]));
  sg13g2_dfrbpq_1 in_smp_q_6 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[6]), .Q(smp_q_block[6]));
  sg13g2_dfrbpq_1 in_smp_q_7 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[7]), .Q(smp_q_block[7]));
  sg13g2_dfrbpq_1 in_smp_q_8 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[8]), .Q(smp_q_block[8]));
  sg13g2_dfrbpq_1 in_smp_q_9 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[9]), .Q(smp_q_block[9]));
  sg13g2_dfrbpq_1 in_smp_q_10 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[10]), .Q(smp_q_block[10]));
  sg13g2_dfrbpq_1 in_smp_q_11 (.CLK(clk), .RESET_B(1'b1), .D(smp_q[11]), .Q(smp_q_block[11]));

  // BLOCK
  psm u_psm (
    .clk(clk),
    .ring_clk(ring_clk),
    .rd_ready(rd_ready_block),
    .ring_in_frame(ring_in_frame_block),
    .ring_rst_n(ring_rst_n_block),
    .rst_n(rst_n_block),
    .scan_en(scan_en_block),
    .scan_mode(scan_mode_block),
    .smp_valid(smp_valid_block),
    .ring_in_data(ring_in_data_block),
    .scan_in(scan_in_block),
    .smp_i(smp_i_block),
    .smp_q(smp_q_block),
    .rd_last(rd_last_block),
    .rd_valid(rd_valid_block),
    .ring_out_frame(ring_out_frame_block),
    .trig_pulse(trig_pulse_block),
    .rd_data(rd_data_block),
    .ring_out_data(ring_out_data_block),
    .scan_out(scan_out_block)
  );

  // CAPTURE REGISTERS
  sg13g2_dfrbpq_1 out_rd_last (.CLK(clk), .RESET_B(1'b1), .D(rd_last_block), .Q(rd_last));
  sg13g2_dfrbpq_1 out_rd_valid (.CLK(clk), .RESET_B(1'b1), .D(rd_valid_block), .Q(rd_valid));
  sg13g2_dfrbpq_1 out_ring_out_frame (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_frame_block), .Q(ring_out_frame));
  sg13g2_dfrbpq_1 out_trig_pulse (.CLK(clk), .RESET_B(1'b1), .D(trig_pulse_block), .Q(trig_pulse));
  sg13g2_dfrbpq_1 out_rd_data_0 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[0]), .Q(rd_data[0]));
  sg13g2_dfrbpq_1 out_rd_data_1 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[1]), .Q(rd_data[1]));
  sg13g2_dfrbpq_1 out_rd_data_2 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[2]), .Q(rd_data[2]));
  sg13g2_dfrbpq_1 out_rd_data_3 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[3]), .Q(rd_data[3]));
  sg13g2_dfrbpq_1 out_rd_data_4 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[4]), .Q(rd_data[4]));
  sg13g2_dfrbpq_1 out_rd_data_5 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[5]), .Q(rd_data[5]));
  sg13g2_dfrbpq_1 out_rd_data_6 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[6]), .Q(rd_data[6]));
  sg13g2_dfrbpq_1 out_rd_data_7 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[7]), .Q(rd_data[7]));
  sg13g2_dfrbpq_1 out_rd_data_8 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[8]), .Q(rd_data[8]));
  sg13g2_dfrbpq_1 out_rd_data_9 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[9]), .Q(rd_data[9]));
  sg13g2_dfrbpq_1 out_rd_data_10 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[10]), .Q(rd_data[10]));
  sg13g2_dfrbpq_1 out_rd_data_11 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[11]), .Q(rd_data[11]));
  sg13g2_dfrbpq_1 out_rd_data_12 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[12]), .Q(rd_data[12]));
  sg13g2_dfrbpq_1 out_rd_data_13 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[13]), .Q(rd_data[13]));
  sg13g2_dfrbpq_1 out_rd_data_14 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[14]), .Q(rd_data[14]));
  sg13g2_dfrbpq_1 out_rd_data_15 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[15]), .Q(rd_data[15]));
  sg13g2_dfrbpq_1 out_rd_data_16 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[16]), .Q(rd_data[16]));
  sg13g2_dfrbpq_1 out_rd_data_17 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[17]), .Q(rd_data[17]));
  sg13g2_dfrbpq_1 out_rd_data_18 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[18]), .Q(rd_data[18]));
  sg13g2_dfrbpq_1 out_rd_data_19 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[19]), .Q(rd_data[19]));
  sg13g2_dfrbpq_1 out_rd_data_20 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[20]), .Q(rd_data[20]));
  sg13g2_dfrbpq_1 out_rd_data_21 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[21]), .Q(rd_data[21]));
  sg13g2_dfrbpq_1 out_rd_data_22 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[22]), .Q(rd_data[22]));
  sg13g2_dfrbpq_1 out_rd_data_23 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[23]), .Q(rd_data[23]));
  sg13g2_dfrbpq_1 out_rd_data_24 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[24]), .Q(rd_data[24]));
  sg13g2_dfrbpq_1 out_rd_data_25 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[25]), .Q(rd_data[25]));
  sg13g2_dfrbpq_1 out_rd_data_26 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[26]), .Q(rd_data[26]));
  sg13g2_dfrbpq_1 out_rd_data_27 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[27]), .Q(rd_data[27]));
  sg13g2_dfrbpq_1 out_rd_data_28 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[28]), .Q(rd_data[28]));
  sg13g2_dfrbpq_1 out_rd_data_29 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[29]), .Q(rd_data[29]));
  sg13g2_dfrbpq_1 out_rd_data_30 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[30]), .Q(rd_data[30]));
  sg13g2_dfrbpq_1 out_rd_data_31 (.CLK(clk), .RESET_B(1'b1), .D(rd_data_block[31]), .Q(rd_data[31]));
  sg13g2_dfrbpq_1 out_ring_out_data_0 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[0]), .Q(ring_out_data[0]));
  sg13g2_dfrbpq_1 out_ring_out_data_1 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[1]), .Q(ring_out_data[1]));
  sg13g2_dfrbpq_1 out_ring_out_data_2 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[2]), .Q(ring_out_data[2]));
  sg13g2_dfrbpq_1 out_ring_out_data_3 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[3]), .Q(ring_out_data[3]));
  sg13g2_dfrbpq_1 out_ring_out_data_4 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[4]), .Q(ring_out_data[4]));
  sg13g2_dfrbpq_1 out_ring_out_data_5 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[5]), .Q(ring_out_data[5]));
  sg13g2_dfrbpq_1 out_ring_out_data_6 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[6]), .Q(ring_out_data[6]));
  sg13g2_dfrbpq_1 out_ring_out_data_7 (.CLK(ring_clk), .RESET_B(1'b1), .D(ring_out_data_block[7]), .Q(ring_out_data[7]));
  sg13g2_dfrbpq_1 out_scan_out_0 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[0]), .Q(scan_out[0]));
  sg13g2_dfrbpq_1 out_scan_out_1 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[1]), .Q(scan_out[1]));
  sg13g2_dfrbpq_1 out_scan_out_2 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[2]), .Q(scan_out[2]));
  sg13g2_dfrbpq_1 out_scan_out_3 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[3]), .Q(scan_out[3]));
  sg13g2_dfrbpq_1 out_scan_out_4 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[4]), .Q(scan_out[4]));
  sg13g2_dfrbpq_1 out_scan_out_5 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[5]), .Q(scan_out[5]));
  sg13g2_dfrbpq_1 out_scan_out_6 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[6]), .Q(scan_out[6]));
  sg13g2_dfrbpq_1 out_scan_out_7 (.CLK(clk), .RESET_B(1'b1), .D(scan_out_block[7]), .Q(scan_out[7]));
  sg13g2_dfrbpq_1 out_scan_out_8 (.CLK(ring_clk), .RESET_B(1'b1), .D(scan_out_block[8]), .Q(scan_out[8]));
endmodule
