`timescale 1ns / 1ps

module psm_xprop_tb;

  localparam logic [7:0] NODE = 8'h2C;
  localparam int RESET_RING_CYCLES = 8;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int cycles = 20000;                   // clk cycles after both resets have ended

  initial forever #(9.765625 / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #20.0 ring_clk = !ring_clk;
  end

  // DESIGN UNDER TEST
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_last;
  logic        rd_ready = 1'b0;
  logic        trig_pulse;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [8:0]  scan_out;

  psm dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready),
    .trig_pulse(trig_pulse),
    .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock, away from the edge that moves them.
  bit core_live = 1'b0;
  longint cycle = 0;
  bit ring_live = 1'b0;
  int unknowns = 0;
  int words = 0;
  int lasts = 0;
  int triggers = 0;
  int frames_out = 0;

  task automatic unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= 20) $error("%s is %h in clk cycle %0d after reset", name, value, cycle);
  endtask

  always @(negedge clk) begin
    if (core_live) begin
      cycle++;
      if ($isunknown(rd_valid)) unknown("rd_valid", 32'(rd_valid));
      if ($isunknown(rd_last)) unknown("rd_last", 32'(rd_last));
      if ($isunknown(trig_pulse)) unknown("trig_pulse", 32'(trig_pulse));
      if (rd_valid === 1'b1 && $isunknown(rd_data)) unknown("rd_data", rd_data);
      if (rd_valid === 1'b1 && rd_ready) words++;
      if (rd_valid === 1'b1 && rd_ready && rd_last === 1'b1) lasts++;
      if (trig_pulse === 1'b1) triggers++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_live) begin
      if ($isunknown(ring_out_frame)) unknown("ring_out_frame", 32'(ring_out_frame));
      if ($isunknown(ring_out_data)) unknown("ring_out_data", 32'(ring_out_data));
      if (ring_out_frame === 1'b1) frames_out++;
    end
  end

  // SAMPLES
  // Noise with a strong tone, one sample every second cycle.
  int phase = 0;

  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (core_live && !smp_valid) begin
      phase <= phase + 1;
      smp_valid <= 1'b1;
      smp_i <= 12'($rtoi(1500.0 * $cos(0.37 * phase)) + $signed($urandom_range(0, 255)) - 128);
      smp_q <= 12'($rtoi(1500.0 * $sin(0.37 * phase)) + $signed($urandom_range(0, 255)) - 128);
    end
  end

  // The consumer stalls now and then, so the skid buffer holds words too.
  always @(posedge clk) rd_ready <= ($urandom_range(0, 7) != 0);

  // REGISTER RING
  task automatic ring_byte(input logic [7:0] data, input logic frame);
    @(negedge ring_clk);
    ring_in_data <= data;
    ring_in_frame <= frame;
  endtask

  task automatic ring_frame(input logic read, input logic [6:0] address, input logic [15:0] data);
    ring_byte(NODE, 1'b1);
    ring_byte({read, address}, 1'b0);
    ring_byte(data[15:8], 1'b0);
    ring_byte(data[7:0], 1'b0);
  endtask

  // Passing bytes keep changing between frames, so ring_out_data is never constant.
  task automatic ring_idle(input int count);
    repeat (count) ring_byte(8'($urandom), 1'b0);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    #(RESET_RING_CYCLES * 40.0);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_live = 1'b1;
    repeat (2) @(posedge clk);
    core_live = 1'b1;

    // Mask 0 covers every bin and row and fires on its fifth update, which starts a readout.
    ring_idle(4);
    ring_frame(1'b1, 7'h00, 16'h0000);
    ring_frame(1'b0, 7'h03, 16'd24);
    ring_frame(1'b0, 7'h02, 16'd1);
    ring_frame(1'b0, 7'h10, 16'd0);
    ring_frame(1'b0, 7'h11, 16'd511);
    ring_frame(1'b0, 7'h12, 16'h2F00);
    ring_frame(1'b0, 7'h13, 16'h8004);

    // Rearm after the first readout, so a second trigger and readout follow.
    wait (lasts == 1);
    ring_idle(3);
    ring_frame(1'b0, 7'h04, 16'h0004);
    forever begin
      ring_frame(1'b1, 7'h06, 16'h0000);
      ring_idle(2);
    end
  end

  initial begin
    wait (core_live);
    repeat (cycles) @(posedge clk);
    $display("clk cycles %0d, words %0d, last words %0d, triggers %0d, ring frames %0d, unknown samples %0d",
             cycles, words, lasts, triggers, frames_out, unknowns);
    if (unknowns > 0) begin
      $display("RESULT FAIL control outputs were unknown in %0d samples after reset", unknowns);
      $error("unknown outputs");
    end else if (triggers == 0 || words < 6144 || frames_out == 0) begin
      $display("RESULT FAIL too little activity to judge the outputs");
      $error("too little activity");
    end else begin
      $display("RESULT PASS no control output unknown in %0d clk cycles, %0d words read out", cycles, words);
    end
    $finish;
  end

endmodule
