// Twiddle factors for one FFT rotator, looked up from the position counter in a table built from one octant.
module psm_fft_twiddle
  import psm_pkg::*;
#(
  parameter int SPAN_LOG = 7,   // log2 of the span of the stage that follows
  parameter int ALIGN = 0       // step at which the counter shows position 0 of frame 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic signed [FFT_WIDTH-1:0] tw_re,
  output logic signed [FFT_WIDTH:0]   tw_sum,         // re + im
  output logic signed [FFT_WIDTH:0]   tw_difference   // im - re
);

  localparam int COUNT_WIDTH = SPAN_LOG + 2;
  localparam int SCALE_LOG = 7 - SPAN_LOG;
  localparam int SHIFT = 15 - FFT_WIDTH;
  localparam int ENTRIES = 1 << COUNT_WIDTH;
  localparam logic [COUNT_WIDTH-1:0] COUNT_START = COUNT_WIDTH'(-1 - ALIGN);

  typedef logic [3*FFT_WIDTH+1:0] entry_t;
  typedef entry_t table_t [ENTRIES];
  typedef int octant_t [65];

  localparam octant_t OCTANT_COS = '{
    8192, 8191, 8190, 8186, 8182, 8177, 8170, 8162, 8153, 8142, 8130, 8117, 8103,
    8088, 8071, 8054, 8035, 8014, 7993, 7970, 7946, 7921, 7895, 7868, 7839, 7809,
    7779, 7746, 7713, 7679, 7643, 7606, 7568, 7529, 7489, 7448, 7405, 7362, 7317,
    7272, 7225, 7177, 7128, 7078, 7027, 6974, 6921, 6867, 6811, 6755, 6698, 6639,
    6580, 6519, 6458, 6396, 6333, 6268, 6203, 6137, 6070, 6002, 5933, 5863, 5793
  };
  localparam octant_t OCTANT_SIN = '{
    0, 101, 201, 302, 402, 502, 603, 703, 803, 903, 1003, 1102, 1202,
    1301, 1401, 1499, 1598, 1697, 1795, 1893, 1990, 2088, 2185, 2282, 2378, 2474,
    2570, 2665, 2760, 2854, 2948, 3042, 3135, 3228, 3320, 3411, 3503, 3593, 3683,
    3773, 3862, 3950, 4038, 4125, 4212, 4297, 4383, 4467, 4551, 4634, 4717, 4799,
    4880, 4960, 5040, 5119, 5197, 5274, 5351, 5427, 5501, 5575, 5649, 5721, 5793
  };

  function automatic int narrow(input int master);
    return (master + ((1 << SHIFT) >> 1)) >> SHIFT;
  endfunction

  // The same exponent, octant fold and signs as the pipelined version, worked out per position.
  function automatic table_t make_table();
    table_t result;
    for (int position = 0; position < ENTRIES; position++) begin
      int offset;
      int quarter;
      int product;
      int exponent;
      int segment;
      int address;
      int c;
      int s;
      int re;
      int im;
      offset = position % (1 << SPAN_LOG);
      quarter = position >> SPAN_LOG;
      case (quarter)
        0: product = 0;
        1: product = 2 * offset;
        2: product = offset;
        default: product = 3 * offset;
      endcase
      exponent = (product << SCALE_LOG) % 512;
      segment = exponent / 64;
      address = (segment % 2 == 1) ? 64 - exponent % 64 : exponent % 64;
      c = narrow(OCTANT_COS[address]);
      s = narrow(OCTANT_SIN[address]);
      case (segment)
        0, 7: re = c;
        1, 6: re = s;
        2, 5: re = -s;
        default: re = -c;
      endcase
      case (segment)
        0, 3: im = -s;
        1, 2: im = -c;
        4, 7: im = s;
        default: im = c;
      endcase
      result[position] = {FFT_WIDTH'(re), (FFT_WIDTH+1)'(re + im), (FFT_WIDTH+1)'(im - re)};
    end
    return result;
  endfunction

  localparam table_t TABLE = make_table();

  // POSITION
  logic [COUNT_WIDTH-1:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= COUNT_START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // LOOKUP
  always_ff @(posedge clk) begin
    {tw_re, tw_sum, tw_difference} <= TABLE[position];
  end

endmodule
