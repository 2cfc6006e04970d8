// Radix-2 delay-feedback butterfly, 128 points, delay line in a single-port SRAM two points a word.
module psm_fft_stage_1p
  import psm_pkg::*;
#(
  parameter int ALIGN = 0         // step at which in_re holds position 0 of frame 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FFT_WIDTH-1:0] in_re,
  input  logic [FFT_WIDTH-1:0] in_im,
  output logic [FFT_WIDTH-1:0] out_re,
  output logic [FFT_WIDTH-1:0] out_im,

  // DELAY LINE SRAM
  output logic [5:0]           line_addr,
  output logic                 line_wr,
  output logic [63:0]          line_wr_data,
  input  logic [63:0]          line_rd_data
);

  localparam int PAD = 32 - 2 * FFT_WIDTH;
  localparam logic [7:0] COUNT_START = 8'(-1 - (ALIGN - 1));

  // ACCESS SCHEDULE
  // The counter runs one step ahead of in_re. An even position reads the word that holds it and
  // the next point. An odd position writes the pair that entered five and four steps before,
  // which is the word two below its own.
  logic [7:0] next_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= COUNT_START;
      line_addr <= '0;
      line_wr <= 1'b0;
    end else begin
      next_position <= next_position + 1'b1;
      line_addr <= next_position[0] ? next_position[6:1] - 6'd2 : next_position[6:1];
      line_wr <= next_position[0];
    end
  end

  // ALIGN WITH THE READ
  // The word is captured only in the step after its read, so its value during a write is never used.
  logic [2:0]             lower_pipe;
  logic [2:0]             odd_pipe;
  logic [2*FFT_WIDTH-1:0] point_pipe [2];
  logic [63:0]            word;

  always_ff @(posedge clk) begin
    lower_pipe <= {lower_pipe[1:0], next_position[7]};
    odd_pipe <= {odd_pipe[1:0], next_position[0]};
    point_pipe[0] <= {in_re, in_im};
    point_pipe[1] <= point_pipe[0];
  end

  always_ff @(posedge clk) begin
    if (line_wr) begin
      word <= line_rd_data;
    end
  end

  // BUTTERFLY
  logic                        lower;
  logic signed [FFT_WIDTH-1:0] tail_re;
  logic signed [FFT_WIDTH-1:0] tail_im;
  logic signed [FFT_WIDTH-1:0] point_re;
  logic signed [FFT_WIDTH-1:0] point_im;
  logic signed [FFT_WIDTH:0]   sum_re;
  logic signed [FFT_WIDTH:0]   sum_im;
  logic signed [FFT_WIDTH:0]   difference_re;
  logic signed [FFT_WIDTH:0]   difference_im;
  logic [2*FFT_WIDTH-1:0]      tail;
  logic [2*FFT_WIDTH-1:0]      store;

  assign lower = lower_pipe[2];
  assign tail = odd_pipe[2] ? word[32 +: 2*FFT_WIDTH] : word[0 +: 2*FFT_WIDTH];
  assign tail_re = tail[2*FFT_WIDTH-1:FFT_WIDTH];
  assign tail_im = tail[FFT_WIDTH-1:0];
  assign point_re = point_pipe[1][2*FFT_WIDTH-1:FFT_WIDTH];
  assign point_im = point_pipe[1][FFT_WIDTH-1:0];

  always_comb begin
    sum_re = tail_re + point_re;
    sum_im = tail_im + point_im;
    difference_re = tail_re - point_re;
    difference_im = tail_im - point_im;
  end

  assign store = lower ? {difference_re[FFT_WIDTH:1], difference_im[FFT_WIDTH:1]} : point_pipe[1];

  always_ff @(posedge clk) begin
    if (lower) begin
      out_re <= sum_re[FFT_WIDTH:1];
      out_im <= sum_im[FFT_WIDTH:1];
    end else begin
      out_re <= tail_re;
      out_im <= tail_im;
    end
  end

  // WRITE DATA
  // Stored points shift through the word register, the later one into the upper half, and the
  // pair is written when the next odd position comes round.
  logic [2*FFT_WIDTH-1:0] write_point;
  logic [2*FFT_WIDTH-1:0] write_odd;
  logic [2*FFT_WIDTH-1:0] write_even;

  always_ff @(posedge clk) begin
    write_point <= store;
    write_odd <= write_point;
    write_even <= write_odd;
  end

  if (PAD > 0) begin : g_pad
    assign line_wr_data = {{PAD{1'b0}}, write_odd, {PAD{1'b0}}, write_even};
  end else begin : g_full
    assign line_wr_data = {write_odd, write_even};
  end

endmodule
