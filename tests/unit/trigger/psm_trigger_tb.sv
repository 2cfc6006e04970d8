`timescale 1ns/1ps

// Unit testbench of the held trigger of the masks, with acks placed cycle by cycle around a firing.
module psm_trigger_tb;
  import psm_pkg::*;

  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam int MASKS = 4;
  localparam int REPORT_LIMIT = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_HALF) clk = !clk;

  // DESIGN UNDER TEST
  mask_cfg_t [MASKS-1:0] masks = '0;
  logic                  upd_valid = 1'b0;
  logic                  upd_first = 1'b0;
  logic [8:0]            upd_bin = '0;
  logic [5:0]            upd_row = '0;
  logic                  count_enable = 1'b0;
  logic                  ack = 1'b0;
  logic                  mask_trigger;
  logic [MASKS-1:0]      mask_source;
  logic                  trig_pulse;

  // RELEASE_1_2 builds the bench against the masks of release 1.2, which have no ack input.
  psm_masks u_masks (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .masks(masks),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_bin(upd_bin), .upd_row(upd_row),
`ifndef RELEASE_1_2
    .ack(ack),
`endif
    .count_enable(count_enable),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .trig_pulse(trig_pulse)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  // MODEL
  // A mask fires on the update that takes its count from THRESH to THRESH + 1, and mask_trigger
  // and mask_source follow one cycle later. trig_pulse rises with mask_trigger and holds until an
  // ack, falling in the cycle after the ack. A firing in the ack's cycle or in the cycle before it
  // is kept, so trig_pulse then holds on.
  int               count [MASKS];
  logic [MASKS-1:0] expected_source = '0;
  logic             expected_trig = 1'b0;
  logic             fired_before = 1'b0;
  int               fires = 0;
  int               acks = 0;
  string            phase = "reset";

  function automatic bit inside_mask(input mask_cfg_t mask, input logic [8:0] bin, input logic [5:0] row);
    return bin >= mask.bin_lo && bin <= mask.bin_hi && row >= mask.row_lo && row <= mask.row_hi;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < MASKS; n++) begin
        count[n] = 0;
      end
      expected_source = '0;
      expected_trig = 1'b0;
      fired_before = 1'b0;
    end else begin
      logic [MASKS-1:0] fire;
      for (int n = 0; n < MASKS; n++) begin
        int base;
        bit hit;
        base = (upd_valid && upd_first) ? 0 : count[n];
        hit = upd_valid && count_enable && inside_mask(masks[n], upd_bin, upd_row);
        fire[n] = hit && masks[n].enable && base == int'(masks[n].threshold);
        if (upd_valid && upd_first) begin
          count[n] = int'(hit);
        end else if (hit) begin
          count[n] = base + 1;
        end
      end
      if (|fire) begin
        fires++;
      end
      if (ack) begin
        acks++;
      end
      expected_trig = |fire || fired_before || (expected_trig && !ack);
      fired_before = |fire;
      expected_source = fire;
    end
  end

  // OUTPUT CHECK
  // Outputs are compared with the model in every cycle, at the falling edge.
  bit checking = 1'b0;
  int cycles_checked = 0;
  int high_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if (trig_pulse === 1'b1) begin
        high_cycles++;
      end
      if (mask_source !== expected_source || mask_trigger !== |expected_source || trig_pulse !== expected_trig) begin
        fail($sformatf("%s: mask_source %b, mask_trigger %b, trig_pulse %b, expected %b, %b, %b", phase,
                       mask_source, mask_trigger, trig_pulse, expected_source, |expected_source, expected_trig));
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge, so a value set there belongs to the cycle that the next
  // rising edge ends.
  task automatic quiet();
    upd_valid = 1'b0;
    upd_first = 1'b0;
    count_enable = 1'b0;
    ack = 1'b0;
    upd_bin = 9'($urandom);
    upd_row = 6'($urandom);
  endtask

  // A spectrum's first update, applied, which fires every enabled mask at threshold 0.
  task automatic firing_update();
    upd_valid = 1'b1;
    upd_first = 1'b1;
    count_enable = 1'b1;
    upd_bin = 9'($urandom);
    upd_row = 6'($urandom_range(47));
  endtask

  function automatic mask_cfg_t full_mask(input logic [9:0] threshold, input logic enable);
    mask_cfg_t mask;
    mask.bin_lo = 9'd0;
    mask.bin_hi = 9'd511;
    mask.row_lo = 6'd0;
    mask.row_hi = 6'd47;
    mask.threshold = threshold;
    mask.enable = enable;
    return mask;
  endfunction

  // Brings trig_pulse low with an ack if needed, and leaves a few quiet cycles.
  task automatic settle();
    @(negedge clk);
    quiet();
    if (trig_pulse === 1'b1) begin
      ack = 1'b1;
      @(negedge clk);
      quiet();
      repeat (2) @(negedge clk);
      ack = 1'b1;
      @(negedge clk);
      quiet();
    end
    repeat (3) @(negedge clk);
  endtask

  // TIMELINES
  // Each timeline starts with trig_pulse low. Cycle c runs from rising edge c to rising edge c + 1;
  // a firing or an ack in cycle c is sampled at edge c + 1, and the expected string gives
  // trig_pulse in cycles 0, 1, 2 and on.
  task automatic timeline(input string name, input int fire_at [$], input int ack_at [$], input string expected);
    string seen;
    int    highs;
    phase = name;
    settle();
    seen = "";
    highs = high_cycles;
    for (int c = 0; c < expected.len(); c++) begin
      @(negedge clk);
      seen = {seen, trig_pulse === 1'b1 ? "1" : (trig_pulse === 1'b0 ? "0" : "x")};
      quiet();
      foreach (fire_at[i]) begin
        if (fire_at[i] == c) firing_update();
      end
      foreach (ack_at[i]) begin
        if (ack_at[i] == c) ack = 1'b1;
      end
    end
    @(negedge clk);
    quiet();
    if (seen != expected) begin
      fail($sformatf("%s: trig_pulse %s, expected %s", name, seen, expected));
    end
  endtask

  // Firing in cycle 2, so trig_pulse rises in cycle 3, and a closing ack in cycle 10.
  task automatic test_timelines();
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'd0, n == 0);
    end
    timeline("no ack until the closing one", '{2}, '{10}, "000111111110000");
    timeline("ack with trig_pulse low", '{}, '{1, 4}, "000000000000000");
    timeline("ack two cycles ahead of the firing", '{2}, '{0, 10}, "000111111110000");
    timeline("ack in the cycle before the firing", '{2}, '{1, 10}, "000111111110000");
    timeline("ack in the firing's cycle", '{2}, '{2, 10}, "000111111110000");
    timeline("ack in the first high cycle", '{2}, '{3, 10}, "000111111110000");
    timeline("ack one cycle after the first high cycle", '{2}, '{4, 10}, "000110000000000");
    timeline("ack three cycles after the first high cycle", '{2}, '{6, 10}, "000111100000000");
    timeline("acks in the first two high cycles", '{2}, '{3, 4}, "000110000000000");
    timeline("ack held from the firing on", '{2}, '{2, 3, 4, 5}, "000110000000000");

    // a second firing while trig_pulse is high
    timeline("second firing, no ack", '{2, 6}, '{10}, "000111111110000");
    timeline("ack in the second firing's cycle", '{2, 6}, '{6, 10}, "000111111110000");
    timeline("ack in the cycle after the second firing", '{2, 6}, '{7, 10}, "000111111110000");
    timeline("ack two cycles after the second firing", '{2, 6}, '{8, 10}, "000111111000000");
    timeline("ack in the cycle before the second firing", '{2, 6}, '{5, 10}, "000111011110000");
    timeline("second firing in the first high cycle", '{2, 3}, '{5, 10}, "000111000000000");
    timeline("second firing in the cycle after the ack", '{2, 5}, '{4, 10}, "000110111110000");
  endtask

  // The source of a second firing is seen in mask_source for one cycle, and trig_pulse does not fall.
  task automatic test_sources();
    phase = "sources";
    settle();
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'd0, 1'b0);
    end
    for (int n = 0; n < MASKS; n++) begin
      @(negedge clk);
      quiet();
      masks = '0;
      masks[n] = full_mask(10'd0, 1'b1);
      @(negedge clk);
      firing_update();
      @(negedge clk);
      quiet();
      repeat (3) @(negedge clk);
      if (trig_pulse !== 1'b1) begin
        fail($sformatf("sources: trig_pulse fell after the firing of mask %0d", n));
      end
    end
    @(negedge clk);
    ack = 1'b1;
    @(negedge clk);
    quiet();
    @(negedge clk);
    if (trig_pulse !== 1'b0) begin
      fail("sources: the ack did not lower trig_pulse");
    end
  endtask

  // A reset while trig_pulse is high lowers it at once, and it stays low until a mask fires.
  task automatic test_reset();
    phase = "reset while high";
    settle();
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'd0, 1'b1);
    end
    @(negedge clk);
    firing_update();
    @(negedge clk);
    quiet();
    repeat (4) @(negedge clk);
    #(CLK_HALF / 2.0);
    rst_n = 1'b0;
    #1;
    if (trig_pulse !== 1'b0 || mask_trigger !== 1'b0) begin
      fail("reset: trig_pulse or mask_trigger high while reset is asserted");
    end
    repeat (3) @(negedge clk);
    #(CLK_HALF / 2.0) rst_n = 1'b1;
    phase = "after the reset";
    repeat (20) @(negedge clk);
    if (trig_pulse !== 1'b0) begin
      fail("reset: trig_pulse high after the reset with no firing");
    end
    timeline("first firing after the reset", '{2}, '{10}, "000111111110000");
  endtask

  // Random firings, updates and acks against the model.
  task automatic test_random(input int cycles);
    phase = "random";
    settle();
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'($urandom_range(3)), $urandom_range(3) != 0);
      masks[n].bin_lo = 9'($urandom_range(200));
      masks[n].bin_hi = 9'($urandom_range(511, 300));
    end
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      quiet();
      if ($urandom_range(2) != 0) begin
        upd_valid = 1'b1;
        upd_first = $urandom_range(5) == 0;
        count_enable = $urandom_range(7) != 0;
        upd_bin = 9'($urandom);
        upd_row = 6'($urandom_range(47));
      end
      ack = $urandom_range(5) == 0;
      if (c % 500 == 499) begin
        masks[$urandom_range(MASKS - 1)].enable = $urandom_range(1);
      end
    end
    @(negedge clk);
    quiet();
  endtask

  // SEQUENCE
  initial begin
    #(2.0);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    test_timelines();
    test_sources();
    test_reset();
    test_random(20000);

    $display("%0d cycles checked, %0d firings, %0d acks, %0d cycles with trig_pulse high", cycles_checked, fires,
             acks, high_cycles);
    if (errors == 0) begin
      $display("UNIT PASS: trigger");
    end else begin
      $display("UNIT FAIL: trigger, %0d errors", errors);
      $error("the trigger differs from the model");
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("UNIT FAIL: trigger, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
