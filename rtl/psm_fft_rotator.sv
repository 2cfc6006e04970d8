// Complex multiplier with three real products, truncated to the FFT word.
module psm_fft_rotator
  import psm_pkg::*;
(
  input  logic                        clk,
  input  logic [FFT_WIDTH-1:0]        in_re,
  input  logic [FFT_WIDTH-1:0]        in_im,
  input  logic signed [FFT_WIDTH-1:0] tw_re,
  input  logic signed [FFT_WIDTH:0]   tw_sum,
  input  logic signed [FFT_WIDTH:0]   tw_difference,
  output logic [FFT_WIDTH-1:0]        out_re,
  output logic [FFT_WIDTH-1:0]        out_im
);

  localparam int LOW = (FFT_WIDTH + 1) / 2;      // unsigned low part of each split operand
  localparam int HIGH = FFT_WIDTH + 1 - LOW;     // signed high part
  localparam int KEEP = 2 * FFT_WIDTH - 2;       // product bits that reach the result

  // PRE-ADD
  logic signed [FFT_WIDTH:0]   data_sum;
  logic signed [FFT_WIDTH-1:0] data_re;
  logic signed [FFT_WIDTH-1:0] data_im;

  always_ff @(posedge clk) begin
    data_sum <= $signed(in_re) + $signed(in_im);
    data_re <= in_re;
    data_im <= in_im;
  end

  // HALF PRODUCTS
  // re = tw_re (x_re + x_im) - x_im (tw_re + tw_im)
  // im = tw_re (x_re + x_im) + x_re (tw_im - tw_re)
  // Each product is split on its wider operand into two short multiplies, and the halves are
  // summed in the same step.
  logic signed [FFT_WIDTH+LOW:0]    common_low;
  logic signed [FFT_WIDTH+HIGH-1:0] common_high;
  logic signed [FFT_WIDTH+LOW:0]    re_low;
  logic signed [FFT_WIDTH+HIGH-1:0] re_high;
  logic signed [FFT_WIDTH+LOW:0]    im_low;
  logic signed [FFT_WIDTH+HIGH-1:0] im_high;

  always_comb begin
    common_low = tw_re * $signed({1'b0, data_sum[LOW-1:0]});
    common_high = tw_re * $signed(data_sum[FFT_WIDTH:LOW]);
    re_low = data_im * $signed({1'b0, tw_sum[LOW-1:0]});
    re_high = data_im * $signed(tw_sum[FFT_WIDTH:LOW]);
    im_low = data_re * $signed({1'b0, tw_difference[LOW-1:0]});
    im_high = data_re * $signed(tw_difference[FFT_WIDTH:LOW]);
  end

  // COMBINE AND TRUNCATE
  // Sums are formed modulo 2^KEEP, which wraps the result to FFT_WIDTH bits after the shift.
  logic signed [KEEP-1:0] high_re;
  logic signed [KEEP-1:0] low_re;
  logic signed [KEEP-1:0] high_im;
  logic signed [KEEP-1:0] low_im;
  logic signed [KEEP-1:0] full_re;
  logic signed [KEEP-1:0] full_im;

  always_comb begin
    high_re = KEEP'(common_high) - KEEP'(re_high);
    low_re = KEEP'(common_low) - KEEP'(re_low);
    high_im = KEEP'(common_high) + KEEP'(im_high);
    low_im = KEEP'(common_low) + KEEP'(im_low);
    full_re = (high_re <<< LOW) + low_re;
    full_im = (high_im <<< LOW) + low_im;
  end

  always_ff @(posedge clk) begin
    out_re <= full_re[KEEP-1:FFT_WIDTH-2];
    out_im <= full_im[KEEP-1:FFT_WIDTH-2];
  end

endmodule
