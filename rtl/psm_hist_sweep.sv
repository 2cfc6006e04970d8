// Sweeper that paces decay operations through the histogram words in order.
module psm_hist_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] interval,
  input  logic        taken,
  output logic        request,
  output logic [2:0]  bank,
  output logic [9:0]  addr
);

  logic [15:0] timer;
  logic        due;
  logic        elapsed;

  assign request = due & enable;
  assign elapsed = timer + 16'd1 >= interval;

  // CLOCK GATES
  // The timer moves while it counts or is held clear, and the position on a taken request.
  // Both gates also open while reset is asserted, so that the flops behind them take their
  // reset values in simulation from any start state.
  logic timer_enable;
  logic timer_clk;
  logic position_enable;
  logic position_clk;

  assign timer_enable = (interval == 16'd0) | (~due & enable) | ~rst_n;
  assign position_enable = taken | ~rst_n;

  psm_clock_gate u_gate_timer (.clk(clk), .enable(timer_enable), .scan_en(scan_en), .gclk(timer_clk));
  psm_clock_gate u_gate_position (.clk(clk), .enable(position_enable), .scan_en(scan_en), .gclk(position_clk));

  // PACING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
    end else if (interval == 16'd0) begin
      due <= 1'b0;
    end else if (due) begin
      due <= ~taken;
    end else if (enable) begin
      due <= elapsed;
    end
  end

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (interval == 16'd0 || elapsed) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // WORD POSITION
  // Word L sits in bank L mod 6 at address L / 6, so walking L in order steps
  // the bank and carries into the address.
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
      addr <= '0;
    end else if (bank == 3'd5) begin
      bank <= '0;
      addr <= addr + 10'd1;
    end else begin
      bank <= bank + 3'd1;
    end
  end

endmodule
