// Radix-2 delay-feedback butterfly with its delay line in flops, shifted or addressed.
module psm_fft_stage
  import psm_pkg::*;
#(
  parameter int SPAN = 1,         // butterfly span and delay line length in points
  parameter bit ROTATE = 1'b0,    // -j on the last quarter of each block
  parameter int ALIGN = 0,        // step at which in_re holds position 0 of frame 0
  parameter bit REGISTER_FILE = 1'b0   // addressed words behind word clock gates (SPAN >= 4)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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
  end else if (REGISTER_FILE) begin : g_file
    // Each step writes head into the word at the pointer. The word after it holds the point
    // from SPAN - 1 steps before, which the read register takes as the tail of the next step.
    // The read tree then times into its own register instead of ahead of the butterfly.
    localparam int POINTER_WIDTH = COUNT_WIDTH - 1;

    logic [POINTER_WIDTH-1:0] pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [2*FFT_WIDTH-1:0]   words [SPAN];

    assign pointer = position[POINTER_WIDTH-1:0];
    assign read_pointer = pointer + 1'b1;

    // Write bus
    // A flop's master latch follows D while its gated clock is held low, so every word would
    // pay for each toggle of head. Lines of 16 words and more split the bus into groups of four
    // words, and a group's copy stays at zero while another group is written.
    localparam int GROUP_SIZE = (SPAN >= 16) ? 4 : SPAN;
    localparam int GROUPS = SPAN / GROUP_SIZE;
    localparam int GROUP_WIDTH = $clog2(GROUP_SIZE);

    logic [2*FFT_WIDTH-1:0] group_head [GROUPS];

    if (GROUPS == 1) begin : g_one_group
      assign group_head[0] = head;
    end else begin : g_groups
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign group_head[group] =
          (pointer[POINTER_WIDTH-1:GROUP_WIDTH] == (POINTER_WIDTH-GROUP_WIDTH)'(group)) ? head : '0;
      end
    end

    // Word registers
    for (genvar index = 0; index < SPAN; index++) begin : g_word
      logic                   word_clk;
      logic [2*FFT_WIDTH-1:0] word;

      psm_clock_gate u_gate (
        .clk(clk), .enable(pointer == POINTER_WIDTH'(index)), .scan_en(scan_en), .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= group_head[index / GROUP_SIZE];
      end

      assign words[index] = word;
    end

    // Read register
    always_ff @(posedge clk) begin
      tail <= words[read_pointer];
    end
  end else begin : g_shift
    logic [SPAN-1:0][2*FFT_WIDTH-1:0] line;

    always_ff @(posedge clk) begin
      line <= {line[SPAN-2:0], head};
    end

    assign tail = line[SPAN-1];
  end

endmodule
