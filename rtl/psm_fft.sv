// 512-point radix-2^2 single-path delay-feedback FFT, decimation in time.
module psm_fft
  import psm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic                 pt_valid,
  input  logic                 pt_first,
  input  logic [SMP_WIDTH-1:0] pt_re,
  input  logic [SMP_WIDTH-1:0] pt_im,
  output logic                 bin_valid,
  output logic [8:0]           bin_index,
  output logic [FFT_WIDTH-1:0] bin_re,
  output logic [FFT_WIDTH-1:0] bin_im
);

  // PIPELINE ALIGNMENT
  // Every register below the clock gates moves once per accepted point (a step). ALIGN_* is the
  // step, counted from the first point of frame 0, at which a stage input holds position 0.
  localparam int FLOP_LATENCY = 1;
  localparam int SRAM_LATENCY = 3;
  localparam int ROTATOR_LATENCY = 2;
  localparam int TWIDDLE_LEAD = 0;

  localparam int ALIGN_STAGE1 = 0;
  localparam int ALIGN_ROTATOR2 = ALIGN_STAGE1 + 1 + FLOP_LATENCY;
  localparam int ALIGN_STAGE2 = ALIGN_ROTATOR2 + ROTATOR_LATENCY;
  localparam int ALIGN_STAGE3 = ALIGN_STAGE2 + 2 + FLOP_LATENCY;
  localparam int ALIGN_ROTATOR4 = ALIGN_STAGE3 + 4 + FLOP_LATENCY;
  localparam int ALIGN_STAGE4 = ALIGN_ROTATOR4 + ROTATOR_LATENCY;
  localparam int ALIGN_STAGE5 = ALIGN_STAGE4 + 8 + FLOP_LATENCY;
  localparam int ALIGN_ROTATOR6 = ALIGN_STAGE5 + 16 + FLOP_LATENCY;
  localparam int ALIGN_STAGE6 = ALIGN_ROTATOR6 + ROTATOR_LATENCY;
  localparam int ALIGN_STAGE7 = ALIGN_STAGE6 + 32 + FLOP_LATENCY;
  localparam int ALIGN_ROTATOR8 = ALIGN_STAGE7 + 64 + SRAM_LATENCY;
  localparam int ALIGN_STAGE8 = ALIGN_ROTATOR8 + ROTATOR_LATENCY;
  localparam int ALIGN_STAGE9 = ALIGN_STAGE8 + 128 + SRAM_LATENCY;
  localparam int ALIGN_OUTPUT = ALIGN_STAGE9 + 256 + SRAM_LATENCY;

  localparam logic [9:0] OUTPUT_START = 10'(-1 - ALIGN_OUTPUT);

  // DELAY LINES
  // Stages 4 to 6 hold their lines in register files. Stage 3 gains too little and shifts.
  localparam bit STAGE3_REGISTER_FILE = 1'b0;

  // FRAME START
  // Points before the first pt_first after reset are not taken, so the counters of every stage
  // start on position 0 of frame 0.
  logic running;
  logic step;

  assign step = pt_valid & (running | pt_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (pt_valid & pt_first) begin
      running <= 1'b1;
    end
  end

  // CLOCK GATES
  // The gates also open while reset is asserted, so that the counters behind them take their
  // reset values in simulation from any start state, not only on a falling reset edge.
  logic gate_enable;
  logic input_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;
  logic stage9_clk;

  assign gate_enable = step | ~rst_n;

  psm_clock_gate u_gate_input (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(input_clk));
  psm_clock_gate u_gate_stage1 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage1_clk));
  psm_clock_gate u_gate_stage2 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage2_clk));
  psm_clock_gate u_gate_stage3 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage3_clk));
  psm_clock_gate u_gate_stage4 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage4_clk));
  psm_clock_gate u_gate_stage5 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage5_clk));
  psm_clock_gate u_gate_stage6 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage6_clk));
  psm_clock_gate u_gate_stage7 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage7_clk));
  psm_clock_gate u_gate_stage8 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage8_clk));
  psm_clock_gate u_gate_stage9 (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage9_clk));

  // INPUT FORMAT
  // One integer guard bit, FFT_WIDTH - 2 data bits and one fractional guard bit.
  logic [FFT_WIDTH-1:0] word_re;
  logic [FFT_WIDTH-1:0] word_im;
  logic [FFT_WIDTH-1:0] input_re;
  logic [FFT_WIDTH-1:0] input_im;

  if (FFT_WIDTH == 13) begin : g_narrow
    assign word_re = {pt_re[11], pt_re[11:1], 1'b0};
    assign word_im = {pt_im[11], pt_im[11:1], 1'b0};
  end else begin : g_wide
    assign word_re = {pt_re[11], pt_re, {(FFT_WIDTH-13){1'b0}}};
    assign word_im = {pt_im[11], pt_im, {(FFT_WIDTH-13){1'b0}}};
  end

  always_ff @(posedge input_clk) begin
    input_re <= word_re;
    input_im <= word_im;
  end

  // STAGE 1
  logic [FFT_WIDTH-1:0] stage1_re;
  logic [FFT_WIDTH-1:0] stage1_im;

  psm_fft_stage #(.SPAN(1), .ROTATE(1'b0), .ALIGN(ALIGN_STAGE1)) u_stage1 (
    .clk(stage1_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(input_re), .in_im(input_im), .out_re(stage1_re), .out_im(stage1_im)
  );

  // STAGE 2
  logic signed [FFT_WIDTH-1:0] twiddle2_re;
  logic signed [FFT_WIDTH:0]   twiddle2_sum;
  logic signed [FFT_WIDTH:0]   twiddle2_difference;
  logic [FFT_WIDTH-1:0]        rotator2_re;
  logic [FFT_WIDTH-1:0]        rotator2_im;
  logic [FFT_WIDTH-1:0]        stage2_re;
  logic [FFT_WIDTH-1:0]        stage2_im;

  psm_fft_twiddle #(.SPAN_LOG(1), .ALIGN(ALIGN_ROTATOR2 - TWIDDLE_LEAD)) u_twiddle2 (
    .clk(stage2_clk), .rst_n(rst_n),
    .tw_re(twiddle2_re), .tw_sum(twiddle2_sum), .tw_difference(twiddle2_difference)
  );

  psm_fft_rotator u_rotator2 (
    .clk(stage2_clk), .in_re(stage1_re), .in_im(stage1_im),
    .tw_re(twiddle2_re), .tw_sum(twiddle2_sum), .tw_difference(twiddle2_difference),
    .out_re(rotator2_re), .out_im(rotator2_im)
  );

  psm_fft_stage #(.SPAN(2), .ROTATE(1'b0), .ALIGN(ALIGN_STAGE2)) u_stage2 (
    .clk(stage2_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(rotator2_re), .in_im(rotator2_im), .out_re(stage2_re), .out_im(stage2_im)
  );

  // STAGE 3
  logic [FFT_WIDTH-1:0] stage3_re;
  logic [FFT_WIDTH-1:0] stage3_im;

  psm_fft_stage #(
    .SPAN(4), .ROTATE(1'b1), .ALIGN(ALIGN_STAGE3), .REGISTER_FILE(STAGE3_REGISTER_FILE)
  ) u_stage3 (
    .clk(stage3_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(stage2_re), .in_im(stage2_im), .out_re(stage3_re), .out_im(stage3_im)
  );

  // STAGE 4
  logic signed [FFT_WIDTH-1:0] twiddle4_re;
  logic signed [FFT_WIDTH:0]   twiddle4_sum;
  logic signed [FFT_WIDTH:0]   twiddle4_difference;
  logic [FFT_WIDTH-1:0]        rotator4_re;
  logic [FFT_WIDTH-1:0]        rotator4_im;
  logic [FFT_WIDTH-1:0]        stage4_re;
  logic [FFT_WIDTH-1:0]        stage4_im;

  psm_fft_twiddle #(.SPAN_LOG(3), .ALIGN(ALIGN_ROTATOR4 - TWIDDLE_LEAD)) u_twiddle4 (
    .clk(stage4_clk), .rst_n(rst_n),
    .tw_re(twiddle4_re), .tw_sum(twiddle4_sum), .tw_difference(twiddle4_difference)
  );

  psm_fft_rotator u_rotator4 (
    .clk(stage4_clk), .in_re(stage3_re), .in_im(stage3_im),
    .tw_re(twiddle4_re), .tw_sum(twiddle4_sum), .tw_difference(twiddle4_difference),
    .out_re(rotator4_re), .out_im(rotator4_im)
  );

  psm_fft_stage #(
    .SPAN(8), .ROTATE(1'b0), .ALIGN(ALIGN_STAGE4), .REGISTER_FILE(1'b1)
  ) u_stage4 (
    .clk(stage4_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(rotator4_re), .in_im(rotator4_im), .out_re(stage4_re), .out_im(stage4_im)
  );

  // STAGE 5
  logic [FFT_WIDTH-1:0] stage5_re;
  logic [FFT_WIDTH-1:0] stage5_im;

  psm_fft_stage #(
    .SPAN(16), .ROTATE(1'b1), .ALIGN(ALIGN_STAGE5), .REGISTER_FILE(1'b1)
  ) u_stage5 (
    .clk(stage5_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(stage4_re), .in_im(stage4_im), .out_re(stage5_re), .out_im(stage5_im)
  );

  // STAGE 6
  logic signed [FFT_WIDTH-1:0] twiddle6_re;
  logic signed [FFT_WIDTH:0]   twiddle6_sum;
  logic signed [FFT_WIDTH:0]   twiddle6_difference;
  logic [FFT_WIDTH-1:0]        rotator6_re;
  logic [FFT_WIDTH-1:0]        rotator6_im;
  logic [FFT_WIDTH-1:0]        stage6_re;
  logic [FFT_WIDTH-1:0]        stage6_im;

  psm_fft_twiddle #(.SPAN_LOG(5), .ALIGN(ALIGN_ROTATOR6 - TWIDDLE_LEAD)) u_twiddle6 (
    .clk(stage6_clk), .rst_n(rst_n),
    .tw_re(twiddle6_re), .tw_sum(twiddle6_sum), .tw_difference(twiddle6_difference)
  );

  psm_fft_rotator u_rotator6 (
    .clk(stage6_clk), .in_re(stage5_re), .in_im(stage5_im),
    .tw_re(twiddle6_re), .tw_sum(twiddle6_sum), .tw_difference(twiddle6_difference),
    .out_re(rotator6_re), .out_im(rotator6_im)
  );

  psm_fft_stage #(
    .SPAN(32), .ROTATE(1'b0), .ALIGN(ALIGN_STAGE6), .REGISTER_FILE(1'b1)
  ) u_stage6 (
    .clk(stage6_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(rotator6_re), .in_im(rotator6_im), .out_re(stage6_re), .out_im(stage6_im)
  );

  // STAGE 7
  logic [7:0]           dly64_rd_addr;
  logic [31:0]          dly64_rd_data;
  logic [7:0]           dly64_wr_addr;
  logic [31:0]          dly64_wr_data;
  logic [FFT_WIDTH-1:0] stage7_re;
  logic [FFT_WIDTH-1:0] stage7_im;

  psm_fft_stage_2p #(.SPAN(64), .ROTATE(1'b1), .ALIGN(ALIGN_STAGE7)) u_stage7 (
    .clk(stage7_clk), .rst_n(rst_n),
    .in_re(stage6_re), .in_im(stage6_im), .out_re(stage7_re), .out_im(stage7_im),
    .line_rd_addr(dly64_rd_addr), .line_rd_data(dly64_rd_data),
    .line_wr_addr(dly64_wr_addr), .line_wr_data(dly64_wr_data)
  );

  // Stage 7 uses words 0 to 63, with the upper address bits held at zero.
  psm_sram_2p #(.DEPTH(256)) u_dly64 (
    .clk(stage7_clk), .scan_mode(scan_mode),
    .rd_en(1'b1), .rd_addr(dly64_rd_addr), .rd_data(dly64_rd_data),
    .wr_en(1'b1), .wr_addr(dly64_wr_addr), .wr_data(dly64_wr_data)
  );

  // STAGE 8
  logic signed [FFT_WIDTH-1:0] twiddle8_re;
  logic signed [FFT_WIDTH:0]   twiddle8_sum;
  logic signed [FFT_WIDTH:0]   twiddle8_difference;
  logic [FFT_WIDTH-1:0]        rotator8_re;
  logic [FFT_WIDTH-1:0]        rotator8_im;
  logic [5:0]                  dly128_addr;
  logic                        dly128_wr;
  logic [63:0]                 dly128_wr_data;
  logic [63:0]                 dly128_rd_data;
  logic [FFT_WIDTH-1:0]        stage8_re;
  logic [FFT_WIDTH-1:0]        stage8_im;

  psm_fft_twiddle #(.SPAN_LOG(7), .ALIGN(ALIGN_ROTATOR8 - TWIDDLE_LEAD)) u_twiddle8 (
    .clk(stage8_clk), .rst_n(rst_n),
    .tw_re(twiddle8_re), .tw_sum(twiddle8_sum), .tw_difference(twiddle8_difference)
  );

  psm_fft_rotator u_rotator8 (
    .clk(stage8_clk), .in_re(stage7_re), .in_im(stage7_im),
    .tw_re(twiddle8_re), .tw_sum(twiddle8_sum), .tw_difference(twiddle8_difference),
    .out_re(rotator8_re), .out_im(rotator8_im)
  );

  psm_fft_stage_1p #(.ALIGN(ALIGN_STAGE8)) u_stage8 (
    .clk(stage8_clk), .rst_n(rst_n),
    .in_re(rotator8_re), .in_im(rotator8_im), .out_re(stage8_re), .out_im(stage8_im),
    .line_addr(dly128_addr), .line_wr(dly128_wr),
    .line_wr_data(dly128_wr_data), .line_rd_data(dly128_rd_data)
  );

  psm_sram_1p u_dly128 (
    .clk(stage8_clk), .scan_mode(scan_mode),
    .en(1'b1), .wr(dly128_wr), .addr(dly128_addr),
    .wr_data(dly128_wr_data), .rd_data(dly128_rd_data)
  );

  // STAGE 9
  logic [7:0]  dly256_rd_addr;
  logic [31:0] dly256_rd_data;
  logic [7:0]  dly256_wr_addr;
  logic [31:0] dly256_wr_data;

  psm_fft_stage_2p #(.SPAN(256), .ROTATE(1'b1), .ALIGN(ALIGN_STAGE9)) u_stage9 (
    .clk(stage9_clk), .rst_n(rst_n),
    .in_re(stage8_re), .in_im(stage8_im), .out_re(bin_re), .out_im(bin_im),
    .line_rd_addr(dly256_rd_addr), .line_rd_data(dly256_rd_data),
    .line_wr_addr(dly256_wr_addr), .line_wr_data(dly256_wr_data)
  );

  psm_sram_2p #(.DEPTH(256)) u_dly256 (
    .clk(stage9_clk), .scan_mode(scan_mode),
    .rd_en(1'b1), .rd_addr(dly256_rd_addr), .rd_data(dly256_rd_data),
    .wr_en(1'b1), .wr_addr(dly256_wr_addr), .wr_data(dly256_wr_data)
  );

  // OUTPUT
  // The ten-bit counter first reaches zero on bin 0 of frame 0, so the 511 points that the delay
  // lines held from before never leave as valid bins.
  logic [9:0] output_position;
  logic       live;
  logic       live_next;

  assign live_next = live | (output_position == 10'd1023);
  assign bin_index = output_position[8:0];

  always_ff @(posedge stage9_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= OUTPUT_START;
      live <= 1'b0;
    end else begin
      output_position <= output_position + 1'b1;
      live <= live_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= step & live_next;
    end
  end

endmodule
