`timescale 1ns/1ps

// Unit testbench of the density masks and the trigger, against a model of the mask rules.
module psm_masks_tb;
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

  psm_masks u_masks (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .masks(masks),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable), .ack(ack),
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
  // A mask counts the applied updates of one spectrum that fall inside its bins and rows,
  // and fires on the update that takes its count from THRESH to THRESH + 1. The outputs
  // follow one cycle after the update. trig_pulse then holds until an ack, and falls in the
  // cycle after it. An ack in the cycle of a firing update, or in the cycle after it, cannot
  // have seen that trigger, so trig_pulse stays high.
  int               count [MASKS];
  int               fires [MASKS];
  logic [MASKS-1:0] expected_source = '0;
  logic             expected_trig = 1'b0;
  logic             fired_last = 1'b0;
  int               updates_applied = 0;
  int               acks = 0;
  string            phase = "reset";

  // corner cycles of the ack, counted as the model meets them
  int ack_low = 0;
  int ack_on_firing_low = 0;
  int ack_on_firing_high = 0;
  int ack_on_first_high = 0;
  int ack_lowering = 0;
  int fire_while_held = 0;
  int reset_while_high = 0;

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
      fired_last = 1'b0;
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
        if (fire[n]) begin
          fires[n]++;
        end
      end
      if (upd_valid && count_enable) begin
        updates_applied++;
      end

      // held trigger
      if (ack) begin
        acks++;
        if (!expected_trig) ack_low++;
        if (|fire && !expected_trig) ack_on_firing_low++;
        if (|fire && expected_trig) ack_on_firing_high++;
        if (fired_last) ack_on_first_high++;
        if (expected_trig && !fire && !fired_last) ack_lowering++;
      end
      if (|fire && expected_trig) begin
        fire_while_held++;
      end
      expected_trig = |fire || fired_last || (expected_trig && !ack);
      fired_last = |fire;
      expected_source = fire;
    end
  end

  // OUTPUT CHECK
  // Outputs are compared in every cycle from the first reset on, at the falling edge.
  bit checking = 1'b0;
  int cycles_checked = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if (mask_source !== expected_source || mask_trigger !== |expected_source
          || trig_pulse !== expected_trig) begin
        fail($sformatf("%s: mask_source %b, mask_trigger %b, trig_pulse %b, expected %b, %b, %b", phase,
                       mask_source, mask_trigger, trig_pulse, expected_source, |expected_source,
                       expected_trig));
      end
    end
  end

  // The reset is asynchronous, so the outputs must be low shortly after rst_n falls,
  // well before the next edge of clk.
  always @(negedge rst_n) begin
    if (checking) begin
      if (trig_pulse === 1'b1) begin
        reset_while_high++;
      end
      #(0.5);
      if (trig_pulse !== 1'b0 || mask_trigger !== 1'b0 || mask_source !== '0) begin
        fail($sformatf("%s: rst_n low, mask_source %b, mask_trigger %b, trig_pulse %b", phase,
                       mask_source, mask_trigger, trig_pulse));
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge. An update is applied when count_enable is high with it.
  // Acks come at random, one cycle in ack_one_in on average, and never while ack_one_in is 0.
  int ack_one_in = 0;

  function automatic logic random_ack();
    return ack_one_in > 0 && $urandom_range(ack_one_in - 1) == 0;
  endfunction

  function automatic int random_ack_rate();
    case ($urandom_range(4))
      0: return 0;
      1: return 2;
      2: return 8;
      default: return 40;
    endcase
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      upd_valid = 1'b0;
      upd_first = 1'b0;
      count_enable = 1'b0;
      upd_bin = 9'($urandom);
      upd_row = 6'($urandom);
      ack = random_ack();
    end
  endtask

  task automatic update(input logic first, input logic [8:0] bin, input logic [5:0] row, input logic applied);
    @(negedge clk);
    upd_valid = 1'b1;
    upd_first = first;
    upd_bin = bin;
    upd_row = row;
    count_enable = applied;
    ack = random_ack();
  endtask

  typedef logic [5:0] rows_t [512];

  typedef enum int {
    APPLY_ALL,            // live
    APPLY_NONE,           // frozen or clearing
    APPLY_UNTIL_FIRE,     // a firing mask freezes the rest of the spectrum
    APPLY_RANDOM
  } apply_t;

  // One spectrum: bins 1 to 511 and then 0, with gaps of up to gap_max cycles.
  task automatic spectrum(input rows_t rows, input apply_t apply, input int gap_max);
    int  fires_before;
    bit  frozen;
    fires_before = total_fires();
    frozen = 1'b0;
    for (int i = 0; i < 512; i++) begin
      logic [8:0] bin;
      logic       applied;
      bin = 9'((i + 1) % 512);
      frozen = frozen || (apply == APPLY_UNTIL_FIRE && total_fires() != fires_before);
      case (apply)
        APPLY_ALL: applied = 1'b1;
        APPLY_NONE: applied = 1'b0;
        APPLY_UNTIL_FIRE: applied = !frozen;
        default: applied = $urandom_range(3) != 0;
      endcase
      update(i == 0, bin, rows[bin], applied);
      if (gap_max > 0) begin
        idle($urandom_range(gap_max));
      end
    end
    idle(1);
  endtask

  function automatic int total_fires();
    int total;
    total = 0;
    for (int n = 0; n < MASKS; n++) begin
      total += fires[n];
    end
    return total;
  endfunction

  function automatic int hits_in(input mask_cfg_t mask, input rows_t rows);
    int hits;
    hits = 0;
    for (int k = 0; k < 512; k++) begin
      if (inside_mask(mask, 9'(k), rows[k])) begin
        hits++;
      end
    end
    return hits;
  endfunction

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

  // A noise floor around one row with a few tones above it.
  function automatic rows_t random_rows();
    rows_t rows;
    int    floor_row;
    int    spread;
    floor_row = $urandom_range(47);
    spread = $urandom_range(8);
    for (int k = 0; k < 512; k++) begin
      int row;
      row = floor_row + $urandom_range(2 * spread) - spread;
      if ($urandom_range(31) == 0) begin
        row = row + $urandom_range(20);
      end
      rows[k] = 6'(row < 0 ? 0 : (row > 47 ? 47 : row));
    end
    return rows;
  endfunction

  // Limits at the edges, empty ranges now and then, and a threshold that the spectrum
  // mostly reaches.
  function automatic mask_cfg_t random_mask(input rows_t rows);
    mask_cfg_t mask;
    int        hits;
    mask.bin_lo = $urandom_range(3) == 0 ? 9'd0 : 9'($urandom);
    mask.bin_hi = $urandom_range(3) == 0 ? 9'd511 : 9'($urandom_range(511, mask.bin_lo));
    if ($urandom_range(15) == 0) begin
      mask.bin_hi = 9'($urandom);
    end
    mask.row_lo = 6'($urandom_range(47));
    mask.row_hi = 6'($urandom_range(47, mask.row_lo));
    if ($urandom_range(15) == 0) begin
      mask.row_hi = 6'($urandom_range(47));
    end
    hits = hits_in(mask, rows);
    case ($urandom_range(9))
      0: mask.threshold = 10'($urandom);
      1: mask.threshold = hits == 0 ? 10'd0 : 10'(hits - 1);
      default: mask.threshold = 10'($urandom_range(hits));
    endcase
    mask.enable = $urandom_range(7) != 0;
    return mask;
  endfunction

  task automatic expect_fires(input int fires_at_start [MASKS], input int expected [MASKS],
                              input string name);
    for (int n = 0; n < MASKS; n++) begin
      if (fires[n] - fires_at_start[n] != expected[n]) begin
        fail($sformatf("%s: mask %0d fired %0d times, expected %0d", name, n, fires[n] - fires_at_start[n],
                       expected[n]));
      end
    end
  endtask

  // TESTS
  // Each mask alone over the whole plane: it fires once, on hit THRESH + 1, while the
  // other masks count the same updates with their enables low.
  task automatic test_single();
    int thresholds [9] = '{0, 1, 2, 3, 7, 255, 510, 511, 512};
    rows_t rows;
    rows = random_rows();
    for (int n = 0; n < MASKS; n++) begin
      foreach (thresholds[t]) begin
        int fires_at_start [MASKS];
        int expected [MASKS];
        phase = $sformatf("mask %0d alone, threshold %0d", n, thresholds[t]);
        ack_one_in = random_ack_rate();
        for (int m = 0; m < MASKS; m++) begin
          masks[m] = full_mask(10'(thresholds[t]), m == n);
          fires_at_start[m] = fires[m];
          expected[m] = (m == n && thresholds[t] < 512) ? 1 : 0;
        end
        spectrum(rows, APPLY_ALL, t % 3);
        expect_fires(fires_at_start, expected, phase);
      end
    end
  endtask

  // Four masks on disjoint bin quarters with their own thresholds, then on one shared
  // range, where the masks with equal thresholds fire together.
  task automatic test_independent();
    rows_t rows;
    int    fires_at_start [MASKS];
    int    expected [MASKS];
    rows = random_rows();
    for (int round = 0; round < 8; round++) begin
      phase = $sformatf("disjoint quarters, round %0d", round);
      ack_one_in = random_ack_rate();
      for (int n = 0; n < MASKS; n++) begin
        masks[n] = full_mask(10'($urandom_range(127)), 1'b1);
        masks[n].bin_lo = 9'(128 * n);
        masks[n].bin_hi = 9'(128 * n + 127);
        fires_at_start[n] = fires[n];
        expected[n] = 1;
      end
      masks[round % MASKS].threshold = 10'd128;
      expected[round % MASKS] = 0;
      spectrum(rows, APPLY_ALL, round % 2);
      expect_fires(fires_at_start, expected, phase);
    end
    for (int round = 0; round < 8; round++) begin
      phase = $sformatf("shared range, round %0d", round);
      ack_one_in = random_ack_rate();
      for (int n = 0; n < MASKS; n++) begin
        masks[n] = full_mask(10'(20 + 10 * ((n + round) % 2)), 1'b1);
        masks[n].row_lo = 6'd0;
        masks[n].row_hi = 6'd47;
        fires_at_start[n] = fires[n];
        expected[n] = 1;
      end
      spectrum(rows, APPLY_ALL, 1);
      expect_fires(fires_at_start, expected, phase);
    end
  endtask

  // Counts restart at every boundary: a threshold above one spectrum's hits never fires,
  // however many spectra pass. Updates that are not applied are not counted.
  task automatic test_restart();
    rows_t rows;
    int    fires_at_start [MASKS];
    int    expected [MASKS];
    rows = random_rows();
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'd0, 1'b1);
      masks[n].bin_lo = 9'(100 * n);
      masks[n].bin_hi = 9'(100 * n + 199);
      masks[n].threshold = 10'(hits_in(masks[n], rows));
      fires_at_start[n] = fires[n];
      expected[n] = 0;
    end
    phase = "threshold one above the hits of a spectrum";
    ack_one_in = 8;
    for (int s = 0; s < 4; s++) begin
      spectrum(rows, APPLY_ALL, s % 2);
    end
    phase = "updates not applied";
    for (int n = 0; n < MASKS; n++) begin
      masks[n].threshold = 10'd0;
    end
    spectrum(rows, APPLY_NONE, 1);
    expect_fires(fires_at_start, expected, "restart and unapplied updates");
  endtask

  // A reset in mid-spectrum clears the counts and the outputs.
  task automatic test_reset();
    rows_t rows;
    rows = random_rows();
    phase = "reset in a spectrum";
    ack_one_in = 40;
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'd300, 1'b1);
    end
    fork
      spectrum(rows, APPLY_ALL, 0);
      begin
        repeat (200) @(negedge clk);
        #(CLK_HALF / 2.0) rst_n = 1'b0;
        repeat (3) @(negedge clk);
        #(CLK_HALF / 2.0) rst_n = 1'b1;
      end
    join
    spectrum(rows, APPLY_ALL, 0);
  endtask

  task automatic test_random(input int spectra);
    for (int s = 0; s < spectra; s++) begin
      rows_t  rows;
      apply_t apply;
      rows = random_rows();
      for (int n = 0; n < MASKS; n++) begin
        masks[n] = random_mask(rows);
      end
      case ($urandom_range(5))
        0: apply = APPLY_NONE;
        1, 2: apply = APPLY_RANDOM;
        3: apply = APPLY_ALL;
        default: apply = APPLY_UNTIL_FIRE;
      endcase
      phase = $sformatf("random spectrum %0d", s);
      ack_one_in = random_ack_rate();
      spectrum(rows, apply, $urandom_range(3));
    end
  endtask

  // ACK CORNERS
  // Cycle c of a plan runs from rising edge c to rising edge c + 1. A firing update or an ack
  // placed in cycle c is driven at the falling edge inside it, and seen[c] is trig_pulse in
  // cycle c. The masks are full with threshold 0, so only the first update of a spectrum fires.
  task automatic quiet();
    upd_valid = 1'b0;
    upd_first = 1'b0;
    count_enable = 1'b0;
    upd_bin = 9'($urandom);
    upd_row = 6'($urandom);
    ack = 1'b0;
  endtask

  task automatic run_plan(input int cycles, input int fire_at [$], input int ack_at [$], output logic seen [$]);
    seen = {};
    for (int c = 0; c <= cycles; c++) begin
      @(negedge clk);
      seen.push_back(trig_pulse);
      quiet();
      if (c == cycles) begin
        break;
      end
      foreach (fire_at[i]) begin
        if (fire_at[i] == c) begin
          upd_valid = 1'b1;
          upd_first = 1'b1;
          count_enable = 1'b1;
          upd_row = 6'($urandom_range(47));
        end
      end
      foreach (ack_at[i]) begin
        if (ack_at[i] == c) begin
          ack = 1'b1;
        end
      end
    end
  endtask

  // trig_pulse must be value in cycles first to last of the plan
  task automatic expect_seen(input string name, input logic seen [$], input int first, input int last,
                             input logic value);
    for (int c = first; c <= last; c++) begin
      if (seen[c] !== value) begin
        fail($sformatf("%s: trig_pulse %b in cycle %0d, expected %b", name, seen[c], c, value));
        break;
      end
    end
  endtask

  // Takes trig_pulse low with an ack in a quiet cycle.
  task automatic lower();
    @(negedge clk);
    quiet();
    if (trig_pulse !== 1'b0) begin
      ack = 1'b1;
      @(negedge clk);
      quiet();
    end
    repeat (2) @(negedge clk);
  endtask

  // Each case fires the next mask in turn.
  int corner_mask = 0;

  task automatic corner(input string name, input int cycles, input int fire_at [$], input int ack_at [$],
                        output logic seen [$]);
    phase = name;
    for (int n = 0; n < MASKS; n++) begin
      masks[n] = full_mask(10'd0, n == corner_mask);
    end
    corner_mask = (corner_mask + 1) % MASKS;
    lower();
    run_plan(cycles, fire_at, ack_at, seen);
  endtask

  // A firing update in cycle 2 raises trig_pulse in cycle 3.
  task automatic test_ack_corners();
    logic seen [$];
    int   none [$];
    ack_one_in = 0;
    for (int round = 0; round < 2; round++) begin
      corner("acks with trig_pulse low", 10, none, '{1, 2, 3, 6}, seen);
      expect_seen(phase, seen, 0, 10, 1'b0);

      corner("ack in the cycle before the firing update", 10, '{2}, '{1}, seen);
      expect_seen(phase, seen, 0, 2, 1'b0);
      expect_seen(phase, seen, 3, 10, 1'b1);

      corner("ack in the firing update's cycle", 10, '{2}, '{2}, seen);
      expect_seen(phase, seen, 3, 10, 1'b1);

      corner("ack in the trigger's first cycle", 10, '{2}, '{3}, seen);
      expect_seen(phase, seen, 3, 10, 1'b1);

      corner("ack in the trigger's second cycle", 10, '{2}, '{4}, seen);
      expect_seen(phase, seen, 3, 4, 1'b1);
      expect_seen(phase, seen, 5, 10, 1'b0);

      corner("ack held from the firing update on", 10, '{2}, '{1, 2, 3, 4, 5, 6}, seen);
      expect_seen(phase, seen, 3, 4, 1'b1);
      expect_seen(phase, seen, 5, 10, 1'b0);

      corner("repeated firing while held, no ack", 14, '{2, 6, 9}, none, seen);
      expect_seen(phase, seen, 3, 14, 1'b1);

      corner("ack in a repeated firing update's cycle", 14, '{2, 6}, '{6}, seen);
      expect_seen(phase, seen, 3, 14, 1'b1);

      corner("ack in the cycle after a repeated firing update", 14, '{2, 6}, '{7}, seen);
      expect_seen(phase, seen, 3, 14, 1'b1);

      corner("ack two cycles after a repeated firing update", 14, '{2, 6}, '{8}, seen);
      expect_seen(phase, seen, 3, 8, 1'b1);
      expect_seen(phase, seen, 9, 14, 1'b0);

      corner("firing update in the cycle after a lowering ack", 12, '{2, 6}, '{5}, seen);
      expect_seen(phase, seen, 3, 5, 1'b1);
      expect_seen(phase, seen, 6, 6, 1'b0);
      expect_seen(phase, seen, 7, 12, 1'b1);

      corner("firing updates in consecutive cycles", 12, '{2, 3}, '{4}, seen);
      expect_seen(phase, seen, 3, 12, 1'b1);

      // rst_n alone takes a held trigger low at once, and it stays low until the next firing
      corner("rst_n while trig_pulse is high", 6, '{2}, none, seen);
      expect_seen(phase, seen, 3, 6, 1'b1);
      #(CLK_HALF / 2.0) rst_n = 1'b0;
      repeat (3) @(negedge clk);
      #(CLK_HALF / 2.0) rst_n = 1'b1;
      phase = "after rst_n with trig_pulse high";
      run_plan(16, '{12}, '{1, 5}, seen);
      expect_seen(phase, seen, 0, 12, 1'b0);
      expect_seen(phase, seen, 13, 16, 1'b1);
    end
    lower();
  endtask

  // SEQUENCE
  initial begin
    for (int n = 0; n < MASKS; n++) begin
      fires[n] = 0;
    end

    #(2.0);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    test_single();
    test_independent();
    test_restart();
    test_reset();
    test_ack_corners();
    test_random(60);

    $display("%0d cycles checked, %0d updates applied, fires by mask %0d %0d %0d %0d", cycles_checked,
             updates_applied, fires[0], fires[1], fires[2], fires[3]);
    $display("%0d acks: %0d with trig_pulse low, %0d in a firing update's cycle (%0d of them held),",
             acks, ack_low, ack_on_firing_low + ack_on_firing_high, ack_on_firing_high);
    $display("  %0d in a trigger's first cycle, %0d lowering; %0d firings while held, %0d resets while high",
             ack_on_first_high, ack_lowering, fire_while_held, reset_while_high);

    if (ack_low == 0 || ack_on_firing_low == 0 || ack_on_firing_high == 0 || ack_on_first_high == 0
        || ack_lowering == 0 || fire_while_held == 0 || reset_while_high == 0) begin
      fail("an ack corner was never reached");
    end
    if (errors == 0) begin
      $display("UNIT PASS: masks");
    end else begin
      $display("UNIT FAIL: masks, %0d errors", errors);
      $error("the masks differ from the model");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("UNIT FAIL: masks, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
