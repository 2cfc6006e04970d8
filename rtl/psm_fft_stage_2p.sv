// Radix-2 delay-feedback butterfly with its delay line in a two-port SRAM.
module psm_fft_stage_2p
  import psm_pkg::*;
#(
  parameter int SPAN = 256,       // butterfly span and delay line length in points
  parameter bit ROTATE = 1'b0,    // -j on the last quarter of each block
  parameter int ALIGN = 0         // step at which in_re holds position 0 of frame 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FFT_WIDTH-1:0] in_re,
  input  logic [FFT_WIDTH-1:0] in_im,
  output logic [FFT_WIDTH-1:0] out_re,
  output logic [FFT_WIDTH-1:0] out_im,

  // DELAY LINE SRAM
  output logic [7:0]           line_rd_addr,
  input  logic [31:0]          line_rd_data,
  output logic [7:0]           line_wr_addr,
  output logic [31:0]          line_wr_data
);

  localparam int SPAN_LOG = $clog2(SPAN);
  localparam int PAD = 32 - 2 * FFT_WIDTH;
  localparam int LATENCY = 2;
  localparam logic [SPAN_LOG:0]   READ_START = (SPAN_LOG+1)'(-1 - ALIGN);
  localparam logic [SPAN_LOG-1:0] WRITE_START = SPAN_LOG'(-1 - ALIGN - LATENCY);

  // ADDRESSES
  // The write of a point lands three steps after its read, so a read and a write of one word
  // never meet on one edge.
  logic [SPAN_LOG:0]   position;
  logic [SPAN_LOG-1:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= READ_START;
      write_position <= WRITE_START;
    end else begin
      position <= position + 1'b1;
      write_position <= write_position + 1'b1;
    end
  end

  assign line_rd_addr = 8'(position[SPAN_LOG-1:0]);
  assign line_wr_addr = 8'(write_position);

  // ALIGN WITH THE READ
  logic [1:0]             lower_pipe;
  logic [1:0]             turn_pipe;
  logic [2*FFT_WIDTH-1:0] point_pipe [2];
  logic [2*FFT_WIDTH-1:0] tail;

  always_ff @(posedge clk) begin
    lower_pipe <= {lower_pipe[0], position[SPAN_LOG]};
    turn_pipe <= {turn_pipe[0], ROTATE & position[SPAN_LOG] & position[SPAN_LOG-1]};
    point_pipe[0] <= {in_re, in_im};
    point_pipe[1] <= point_pipe[0];
    tail <= line_rd_data[2*FFT_WIDTH-1:0];
  end

  // BUTTERFLY
  logic                        lower;
  logic                        turn;
  logic signed [FFT_WIDTH-1:0] tail_re;
  logic signed [FFT_WIDTH-1:0] tail_im;
  logic signed [FFT_WIDTH-1:0] point_re;
  logic signed [FFT_WIDTH-1:0] point_im;
  logic signed [FFT_WIDTH:0]   sum_re;
  logic signed [FFT_WIDTH:0]   sum_im;
  logic signed [FFT_WIDTH:0]   difference_re;
  logic signed [FFT_WIDTH:0]   difference_im;
  logic [2*FFT_WIDTH-1:0]      store;

  assign lower = lower_pipe[1];
  assign turn = turn_pipe[1];
  assign tail_re = tail[2*FFT_WIDTH-1:FFT_WIDTH];
  assign tail_im = tail[FFT_WIDTH-1:0];
  assign point_re = point_pipe[1][2*FFT_WIDTH-1:FFT_WIDTH];
  assign point_im = point_pipe[1][FFT_WIDTH-1:0];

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
  logic [2*FFT_WIDTH-1:0] write_point;

  assign write_point = store;

  if (PAD > 0) begin : g_pad
    assign line_wr_data = {{PAD{1'b0}}, write_point};
  end else begin : g_full
    assign line_wr_data = write_point;
  end

endmodule
