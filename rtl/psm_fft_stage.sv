// Radix-2 delay-feedback butterfly with its delay line in flops.
module psm_fft_stage
  import psm_pkg::*;
#(
  parameter int SPAN = 1,         // butterfly span and delay line length in points
  parameter bit ROTATE = 1'b0,    // -j on the last quarter of each block
  parameter int ALIGN = 0         // step at which in_re holds position 0 of frame 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FFT_WIDTH-1:0] in_re,
  input  logic [FFT_WIDTH-1:0] in_im,
  output logic [FFT_WIDTH-1:0] out_re,
  output logic [FFT_WIDTH-1:0] out_im
);

  localparam int COUNT_WIDTH = $clog2(2 * SPAN);
  localparam logic [COUNT_WIDTH-1:0] COUNT_START = COUNT_WIDTH'(-1 - ALIGN);

  // POSITION
  logic [COUNT_WIDTH-1:0] position;
  logic                   lower;
  logic                   turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= COUNT_START;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign lower = position[COUNT_WIDTH-1];

  if (ROTATE) begin : g_rotate
    assign turn = lower & position[COUNT_WIDTH-2];
  end else begin : g_plain
    assign turn = 1'b0;
  end

  // BUTTERFLY
  // The -j rotation of the incoming point is folded into the choice of operands.
  logic signed [FFT_WIDTH-1:0] tail_re;
  logic signed [FFT_WIDTH-1:0] tail_im;
  logic signed [FFT_WIDTH-1:0] point_re;
  logic signed [FFT_WIDTH-1:0] point_im;
  logic signed [FFT_WIDTH:0]   sum_re;
  logic signed [FFT_WIDTH:0]   sum_im;
  logic signed [FFT_WIDTH:0]   difference_re;
  logic signed [FFT_WIDTH:0]   difference_im;
  logic [2*FFT_WIDTH-1:0]      head;
  logic [2*FFT_WIDTH-1:0]      tail;

  assign tail_re = tail[2*FFT_WIDTH-1:FFT_WIDTH];
  assign tail_im = tail[FFT_WIDTH-1:0];
  assign point_re = in_re;
  assign point_im = in_im;

  always_comb begin
    if (turn) begin
      sum_re = tail_re + point_im;
      sum_im = tail_im - point_re;
      difference_re = tail_re - point_im;
      difference_im = tail_im + point_re;
    end else begin
      sum_re = tail_re + point_re;
      sum_im = tail_im + point_im;
      difference_re = tail_re - point_re;
      difference_im = tail_im - point_im;
    end
  end

  assign head = lower ? {difference_re[FFT_WIDTH:1], difference_im[FFT_WIDTH:1]} : {in_re, in_im};

  always_ff @(posedge clk) begin
    if (lower) begin
      out_re <= sum_re[FFT_WIDTH:1];
      out_im <= sum_im[FFT_WIDTH:1];
    end else begin
      out_re <= tail_re;
      out_im <= tail_im;
    end
  end

  // DELAY LINE
  if (SPAN == 1) begin : g_single
    always_ff @(posedge clk) begin
      tail <= head;
    end
  end else begin : g_shift
    logic [SPAN-1:0][2*FFT_WIDTH-1:0] line;

    always_ff @(posedge clk) begin
      line <= {line[SPAN-2:0], head};
    end

    assign tail = line[SPAN-1];
  end

endmodule
