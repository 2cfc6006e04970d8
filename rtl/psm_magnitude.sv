// Bin power, its base-2 logarithm and the histogram row.
module psm_magnitude
  import psm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [11:0]          ref_level,       // two's complement
  input  logic                 win_valid,
  input  logic [8:0]           win_index,
  input  logic [FFT_WIDTH-1:0] win_re,
  input  logic [FFT_WIDTH-1:0] win_im,
  output logic                 upd_valid,
  output logic                 upd_first,
  output logic                 upd_last,
  output logic [8:0]           upd_bin,
  output logic [5:0]           upd_row
);

  localparam int LOW = FFT_WIDTH / 2;            // unsigned low part of the split operand
  localparam int POWER_WIDTH = 2 * FFT_WIDTH;
  localparam logic [11:0] ROW_SCALE = 12'd2055;  // 64 / (1.5 dB in octaves of power), times 2^16
  localparam logic [5:0] ROW_LAST = 6'd47;

  function automatic logic [5:0] log_mantissa(input logic [5:0] fraction);
    case (fraction)
      6'd0:    return 6'd0;
      6'd1:    return 6'd1;
      6'd2:    return 6'd3;
      6'd3:    return 6'd4;
      6'd4:    return 6'd6;
      6'd5:    return 6'd7;
      6'd6:    return 6'd8;
      6'd7:    return 6'd10;
      6'd8:    return 6'd11;
      6'd9:    return 6'd12;
      6'd10:   return 6'd13;
      6'd11:   return 6'd15;
      6'd12:   return 6'd16;
      6'd13:   return 6'd17;
      6'd14:   return 6'd18;
      6'd15:   return 6'd19;
      6'd16:   return 6'd21;
      6'd17:   return 6'd22;
      6'd18:   return 6'd23;
      6'd19:   return 6'd24;
      6'd20:   return 6'd25;
      6'd21:   return 6'd26;
      6'd22:   return 6'd27;
      6'd23:   return 6'd28;
      6'd24:   return 6'd29;
      6'd25:   return 6'd30;
      6'd26:   return 6'd31;
      6'd27:   return 6'd32;
      6'd28:   return 6'd34;
      6'd29:   return 6'd35;
      6'd30:   return 6'd35;
      6'd31:   return 6'd36;
      6'd32:   return 6'd37;
      6'd33:   return 6'd38;
      6'd34:   return 6'd39;
      6'd35:   return 6'd40;
      6'd36:   return 6'd41;
      6'd37:   return 6'd42;
      6'd38:   return 6'd43;
      6'd39:   return 6'd44;
      6'd40:   return 6'd45;
      6'd41:   return 6'd46;
      6'd42:   return 6'd47;
      6'd43:   return 6'd47;
      6'd44:   return 6'd48;
      6'd45:   return 6'd49;
      6'd46:   return 6'd50;
      6'd47:   return 6'd51;
      6'd48:   return 6'd52;
      6'd49:   return 6'd52;
      6'd50:   return 6'd53;
      6'd51:   return 6'd54;
      6'd52:   return 6'd55;
      6'd53:   return 6'd56;
      6'd54:   return 6'd56;
      6'd55:   return 6'd57;
      6'd56:   return 6'd58;
      6'd57:   return 6'd59;
      6'd58:   return 6'd60;
      6'd59:   return 6'd60;
      6'd60:   return 6'd61;
      6'd61:   return 6'd62;
      6'd62:   return 6'd63;
      default: return 6'd63;
    endcase
  endfunction

  // CONTROL PIPELINE
  logic [4:0] valid_pipe;
  logic [8:0] index_pipe [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], win_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[0] <= win_index;
    for (int i = 1; i < 5; i++) begin
      index_pipe[i] <= index_pipe[i-1];
    end
  end

  assign upd_valid = valid_pipe[4];
  assign upd_bin = index_pipe[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_first <= 1'b0;
      upd_last <= 1'b0;
    end else begin
      upd_first <= valid_pipe[3] & (index_pipe[3] == 9'd1);
      upd_last <= valid_pipe[3] & (index_pipe[3] == 9'd0);
    end
  end

  // HALF SQUARES
  logic signed [FFT_WIDTH-1:0]      re;
  logic signed [FFT_WIDTH-1:0]      im;
  logic signed [FFT_WIDTH+LOW:0]    re_low;
  logic signed [2*FFT_WIDTH-LOW-1:0] re_high;
  logic signed [FFT_WIDTH+LOW:0]    im_low;
  logic signed [2*FFT_WIDTH-LOW-1:0] im_high;

  assign re = win_re;
  assign im = win_im;

  always_ff @(posedge clk) begin
    re_low <= re * $signed({1'b0, win_re[LOW-1:0]});
    re_high <= re * $signed(win_re[FFT_WIDTH-1:LOW]);
    im_low <= im * $signed({1'b0, win_im[LOW-1:0]});
    im_high <= im * $signed(win_im[FFT_WIDTH-1:LOW]);
  end

  // POWER
  logic signed [POWER_WIDTH:0] power_sum;
  logic [POWER_WIDTH-1:0]      power;

  assign power_sum = (((POWER_WIDTH+1)'(re_high) + (POWER_WIDTH+1)'(im_high)) <<< LOW)
                     + (POWER_WIDTH+1)'(re_low) + (POWER_WIDTH+1)'(im_low);

  always_ff @(posedge clk) begin
    power <= power_sum[POWER_WIDTH-1:0];
  end

  // LEADING ONE
  logic [POWER_WIDTH-1:0] normal16;
  logic [POWER_WIDTH-1:0] normal8;
  logic [POWER_WIDTH-1:0] normal4;
  logic [POWER_WIDTH-1:0] normal2;
  logic [POWER_WIDTH-1:0] normal1;
  logic [4:0]             zeros;
  logic [4:0]             exponent;
  logic [5:0]             mantissa;

  always_comb begin
    zeros[4] = power[POWER_WIDTH-1 -: 16] == '0;
    normal16 = zeros[4] ? power << 16 : power;
    zeros[3] = normal16[POWER_WIDTH-1 -: 8] == '0;
    normal8 = zeros[3] ? normal16 << 8 : normal16;
    zeros[2] = normal8[POWER_WIDTH-1 -: 4] == '0;
    normal4 = zeros[2] ? normal8 << 4 : normal8;
    zeros[1] = normal4[POWER_WIDTH-1 -: 2] == '0;
    normal2 = zeros[1] ? normal4 << 2 : normal4;
    zeros[0] = ~normal2[POWER_WIDTH-1];
    normal1 = zeros[0] ? normal2 << 1 : normal2;
  end

  // A zero power leaves normal1 at zero and gives exponent and mantissa 0, so lg = 0.
  always_ff @(posedge clk) begin
    exponent <= normal1[POWER_WIDTH-1] ? 5'(POWER_WIDTH - 1) - zeros : 5'd0;
    mantissa <= normal1[POWER_WIDTH-2 -: 6];
  end

  // LOGARITHM AGAINST THE REFERENCE
  logic [10:0]        log_level;
  logic signed [12:0] difference;

  assign log_level = {exponent, log_mantissa(mantissa)};

  always_ff @(posedge clk) begin
    difference <= $signed({2'b00, log_level}) - $signed({ref_level[11], ref_level});
  end

  // ROW
  logic [23:0] scaled;

  assign scaled = 24'(difference[11:0]) * 24'(ROW_SCALE);

  always_ff @(posedge clk) begin
    if (difference[12]) begin
      upd_row <= '0;
    end else if (scaled[23:16] > ROW_LAST) begin
      upd_row <= ROW_LAST;
    end else begin
      upd_row <= scaled[21:16];
    end
  end

endmodule
