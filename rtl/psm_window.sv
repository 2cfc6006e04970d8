// Hann window applied in the frequency domain.
module psm_window
  import psm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bin_valid,
  input  logic [8:0]           bin_index,
  input  logic [FFT_WIDTH-1:0] bin_re,
  input  logic [FFT_WIDTH-1:0] bin_im,
  output logic                 win_valid,
  output logic [8:0]           win_index,
  output logic [FFT_WIDTH-1:0] win_re,
  output logic [FFT_WIDTH-1:0] win_im
);

  // NEIGHBOURS
  // Bin k leaves when bin k+1 arrives. Bins 0 and 1 are held for the end of the frame, so
  // bins 511 and 0 leave as bins 0 and 1 of the next frame arrive.
  logic                        at_first;
  logic                        at_second;
  logic signed [FFT_WIDTH-1:0] previous_re;
  logic signed [FFT_WIDTH-1:0] previous_im;
  logic signed [FFT_WIDTH-1:0] earlier_re;
  logic signed [FFT_WIDTH-1:0] earlier_im;
  logic signed [FFT_WIDTH-1:0] held0_re;
  logic signed [FFT_WIDTH-1:0] held0_im;
  logic signed [FFT_WIDTH-1:0] held1_re;
  logic signed [FFT_WIDTH-1:0] held1_im;

  assign at_first = bin_index == 9'd0;
  assign at_second = bin_index == 9'd1;

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      previous_re <= bin_re;
      previous_im <= bin_im;
      earlier_re <= previous_re;
      earlier_im <= previous_im;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid & at_second) begin
      held0_re <= previous_re;
      held0_im <= previous_im;
      held1_re <= bin_re;
      held1_im <= bin_im;
    end
  end

  // WEIGHTED SUM
  logic signed [FFT_WIDTH-1:0] centre_re;
  logic signed [FFT_WIDTH-1:0] centre_im;
  logic signed [FFT_WIDTH-1:0] right_re;
  logic signed [FFT_WIDTH-1:0] right_im;
  logic signed [FFT_WIDTH+1:0] total_re;
  logic signed [FFT_WIDTH+1:0] total_im;

  always_comb begin
    if (at_second) begin
      centre_re = held0_re;
      centre_im = held0_im;
      right_re = held1_re;
      right_im = held1_im;
    end else if (at_first) begin
      centre_re = previous_re;
      centre_im = previous_im;
      right_re = held0_re;
      right_im = held0_im;
    end else begin
      centre_re = previous_re;
      centre_im = previous_im;
      right_re = bin_re;
      right_im = bin_im;
    end
  end

  assign total_re = ((FFT_WIDTH+2)'(centre_re) <<< 1) - (FFT_WIDTH+2)'(earlier_re) - (FFT_WIDTH+2)'(right_re);
  assign total_im = ((FFT_WIDTH+2)'(centre_im) <<< 1) - (FFT_WIDTH+2)'(earlier_im) - (FFT_WIDTH+2)'(right_im);

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      win_re <= total_re[FFT_WIDTH+1:2];
      win_im <= total_im[FFT_WIDTH+1:2];
      win_index <= bin_index - 9'd1;
    end
  end

  // VALID
  // Bins 0 and 1 of frame 0 only fill the held registers.
  logic primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      if (bin_valid & at_second) begin
        primed <= 1'b1;
      end
      win_valid <= bin_valid & (primed | ~(at_first | at_second));
    end
  end

endmodule
