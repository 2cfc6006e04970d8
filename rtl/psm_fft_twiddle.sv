// Twiddle factors for one FFT rotator, read from a one-octant ROM.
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
  localparam logic [COUNT_WIDTH-1:0] COUNT_START = COUNT_WIDTH'(-1 - ALIGN);

  // Octant values are typed at 13 fractional bits and rounded here, halves up, to FFT_WIDTH - 2.
  function automatic logic [FFT_WIDTH-2:0] narrow(input int master);
    return (FFT_WIDTH-1)'((master + ((1 << SHIFT) >> 1)) >> SHIFT);
  endfunction

  function automatic logic [FFT_WIDTH-2:0] octant_cos(input logic [6:0] address);
    case (address)
      7'd0:    return narrow(8192);
      7'd1:    return narrow(8191);
      7'd2:    return narrow(8190);
      7'd3:    return narrow(8186);
      7'd4:    return narrow(8182);
      7'd5:    return narrow(8177);
      7'd6:    return narrow(8170);
      7'd7:    return narrow(8162);
      7'd8:    return narrow(8153);
      7'd9:    return narrow(8142);
      7'd10:   return narrow(8130);
      7'd11:   return narrow(8117);
      7'd12:   return narrow(8103);
      7'd13:   return narrow(8088);
      7'd14:   return narrow(8071);
      7'd15:   return narrow(8054);
      7'd16:   return narrow(8035);
      7'd17:   return narrow(8014);
      7'd18:   return narrow(7993);
      7'd19:   return narrow(7970);
      7'd20:   return narrow(7946);
      7'd21:   return narrow(7921);
      7'd22:   return narrow(7895);
      7'd23:   return narrow(7868);
      7'd24:   return narrow(7839);
      7'd25:   return narrow(7809);
      7'd26:   return narrow(7779);
      7'd27:   return narrow(7746);
      7'd28:   return narrow(7713);
      7'd29:   return narrow(7679);
      7'd30:   return narrow(7643);
      7'd31:   return narrow(7606);
      7'd32:   return narrow(7568);
      7'd33:   return narrow(7529);
      7'd34:   return narrow(7489);
      7'd35:   return narrow(7448);
      7'd36:   return narrow(7405);
      7'd37:   return narrow(7362);
      7'd38:   return narrow(7317);
      7'd39:   return narrow(7272);
      7'd40:   return narrow(7225);
      7'd41:   return narrow(7177);
      7'd42:   return narrow(7128);
      7'd43:   return narrow(7078);
      7'd44:   return narrow(7027);
      7'd45:   return narrow(6974);
      7'd46:   return narrow(6921);
      7'd47:   return narrow(6867);
      7'd48:   return narrow(6811);
      7'd49:   return narrow(6755);
      7'd50:   return narrow(6698);
      7'd51:   return narrow(6639);
      7'd52:   return narrow(6580);
      7'd53:   return narrow(6519);
      7'd54:   return narrow(6458);
      7'd55:   return narrow(6396);
      7'd56:   return narrow(6333);
      7'd57:   return narrow(6268);
      7'd58:   return narrow(6203);
      7'd59:   return narrow(6137);
      7'd60:   return narrow(6070);
      7'd61:   return narrow(6002);
      7'd62:   return narrow(5933);
      7'd63:   return narrow(5863);
      default: return narrow(5793);
    endcase
  endfunction

  function automatic logic [FFT_WIDTH-2:0] octant_sin(input logic [6:0] address);
    case (address)
      7'd0:    return narrow(0);
      7'd1:    return narrow(101);
      7'd2:    return narrow(201);
      7'd3:    return narrow(302);
      7'd4:    return narrow(402);
      7'd5:    return narrow(502);
      7'd6:    return narrow(603);
      7'd7:    return narrow(703);
      7'd8:    return narrow(803);
      7'd9:    return narrow(903);
      7'd10:   return narrow(1003);
      7'd11:   return narrow(1102);
      7'd12:   return narrow(1202);
      7'd13:   return narrow(1301);
      7'd14:   return narrow(1401);
      7'd15:   return narrow(1499);
      7'd16:   return narrow(1598);
      7'd17:   return narrow(1697);
      7'd18:   return narrow(1795);
      7'd19:   return narrow(1893);
      7'd20:   return narrow(1990);
      7'd21:   return narrow(2088);
      7'd22:   return narrow(2185);
      7'd23:   return narrow(2282);
      7'd24:   return narrow(2378);
      7'd25:   return narrow(2474);
      7'd26:   return narrow(2570);
      7'd27:   return narrow(2665);
      7'd28:   return narrow(2760);
      7'd29:   return narrow(2854);
      7'd30:   return narrow(2948);
      7'd31:   return narrow(3042);
      7'd32:   return narrow(3135);
      7'd33:   return narrow(3228);
      7'd34:   return narrow(3320);
      7'd35:   return narrow(3411);
      7'd36:   return narrow(3503);
      7'd37:   return narrow(3593);
      7'd38:   return narrow(3683);
      7'd39:   return narrow(3773);
      7'd40:   return narrow(3862);
      7'd41:   return narrow(3950);
      7'd42:   return narrow(4038);
      7'd43:   return narrow(4125);
      7'd44:   return narrow(4212);
      7'd45:   return narrow(4297);
      7'd46:   return narrow(4383);
      7'd47:   return narrow(4467);
      7'd48:   return narrow(4551);
      7'd49:   return narrow(4634);
      7'd50:   return narrow(4717);
      7'd51:   return narrow(4799);
      7'd52:   return narrow(4880);
      7'd53:   return narrow(4960);
      7'd54:   return narrow(5040);
      7'd55:   return narrow(5119);
      7'd56:   return narrow(5197);
      7'd57:   return narrow(5274);
      7'd58:   return narrow(5351);
      7'd59:   return narrow(5427);
      7'd60:   return narrow(5501);
      7'd61:   return narrow(5575);
      7'd62:   return narrow(5649);
      7'd63:   return narrow(5721);
      default: return narrow(5793);
    endcase
  endfunction

  // POSITION
  logic [COUNT_WIDTH-1:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= COUNT_START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // EXPONENT
  // The offset within a quarter is multiplied by the bit-reversed quarter (0, 2, 1, 3).
  logic [SPAN_LOG-1:0] offset;
  logic [1:0]          quarter;
  logic [SPAN_LOG+1:0] product;
  logic [8:0]          exponent;

  assign offset = position[SPAN_LOG-1:0];
  assign quarter = position[COUNT_WIDTH-1 -: 2];

  always_comb begin
    case (quarter)
      2'd0:    product = '0;
      2'd1:    product = (SPAN_LOG+2)'({offset, 1'b0});
      2'd2:    product = (SPAN_LOG+2)'(offset);
      default: product = (SPAN_LOG+2)'(offset) + (SPAN_LOG+2)'({offset, 1'b0});
    endcase
  end

  always_ff @(posedge clk) begin
    exponent <= 9'(product) << SCALE_LOG;
  end

  // OCTANT LOOKUP
  logic [2:0]           segment;
  logic [6:0]           address;
  logic [FFT_WIDTH-2:0] cos_value;
  logic [FFT_WIDTH-2:0] sin_value;
  logic [2:0]           segment_q;

  assign segment = exponent[8:6];
  assign address = segment[0] ? 7'd64 - {1'b0, exponent[5:0]} : {1'b0, exponent[5:0]};

  always_ff @(posedge clk) begin
    cos_value <= octant_cos(address);
    sin_value <= octant_sin(address);
    segment_q <= segment;
  end

  // SYMMETRY MAPPING
  // Twiddle W = cos - j sin of the full angle, with cos and sin taken from the octant by segment.
  logic signed [FFT_WIDTH-1:0] c;
  logic signed [FFT_WIDTH-1:0] s;
  logic signed [FFT_WIDTH-1:0] re;
  logic signed [FFT_WIDTH-1:0] im;
  logic signed [FFT_WIDTH-1:0] re_q;
  logic signed [FFT_WIDTH-1:0] im_q;

  assign c = {1'b0, cos_value};
  assign s = {1'b0, sin_value};

  always_comb begin
    case (segment_q)
      3'd0, 3'd7: re = c;
      3'd1, 3'd6: re = s;
      3'd2, 3'd5: re = -s;
      default:    re = -c;
    endcase
  end

  always_comb begin
    case (segment_q)
      3'd0, 3'd3: im = -s;
      3'd1, 3'd2: im = -c;
      3'd4, 3'd7: im = s;
      default:    im = c;
    endcase
  end

  always_ff @(posedge clk) begin
    re_q <= re;
    im_q <= im;
  end

  // SUMS FOR THE THREE-MULTIPLIER PRODUCT
  always_ff @(posedge clk) begin
    tw_re <= re_q;
    tw_sum <= re_q + im_q;
    tw_difference <= im_q - re_q;
  end

endmodule
