// Sweeper that paces decay operations through the histogram words in order.
module psm_hist_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] interval,
  input  logic        taken,
  output logic        request,
  output logic [2:0]  bank,
  output logic [9:0]  addr
);

  logic [15:0] timer;
  logic        due;

  assign request = due & enable;

  // PACING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      due <= 1'b0;
    end else if (interval == 16'd0) begin
      timer <= '0;
      due <= 1'b0;
    end else if (due) begin
      due <= ~taken;
    end else if (enable) begin
      if (timer + 16'd1 >= interval) begin
        timer <= '0;
        due <= 1'b1;
      end else begin
        timer <= timer + 16'd1;
      end
    end
  end

  // WORD POSITION
  // Word L sits in bank L mod 6 at address L / 6, so walking L in order steps
  // the bank and carries into the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
      addr <= '0;
    end else if (taken) begin
      if (bank == 3'd5) begin
        bank <= '0;
        addr <= addr + 10'd1;
      end else begin
        bank <= bank + 3'd1;
      end
    end
  end

endmodule
