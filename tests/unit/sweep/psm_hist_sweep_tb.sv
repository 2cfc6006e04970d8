`timescale 1ns/1ps

// Unit testbench of the decay sweeper's pacing and word walk, against a model of both.
module psm_hist_sweep_tb;
  import psm_pkg::*;

  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam int REPORT_LIMIT = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_HALF) clk = !clk;

  // DESIGN UNDER TEST
  // The loop takes a request in the cycle it sees it, unless its bank or word is busy.
  logic        enable = 1'b0;
  logic [15:0] interval = '0;
  logic        accept = 1'b0;
  logic        taken;
  logic        request;
  logic [2:0]  bank;
  logic [9:0]  addr;

  assign taken = request & accept;

  psm_hist_sweep u_sweep (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .enable(enable), .interval(interval),
    .taken(taken), .request(request), .bank(bank), .addr(addr)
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
  // The sweeper counts the cycles in which it is enabled and has no request pending. When
  // the count reaches SWEEP it raises a request for word L and starts a new count once the
  // request is taken. Taken with no wait, a request comes every SWEEP + 1 cycles. While
  // disabled it holds its count, its word and a pending request, which is not shown until
  // it is enabled again. SWEEP = 0 stops it: no request, and the count starts again from zero
  // when SWEEP is set. Word L sits in bank L mod 6 at address L / 6.
  int counted = 0;
  bit pending = 1'b0;
  int word = 0;
  int takes = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted = 0;
      pending = 1'b0;
      word = 0;
    end else begin
      bit take;
      take = pending && enable && accept;
      if (take) begin
        word = (word + 1) % WORDS;
        takes++;
      end
      if (interval == 16'd0) begin
        pending = 1'b0;
        counted = 0;
      end else if (pending) begin
        pending = !take;
      end else if (enable) begin
        counted++;
        if (counted >= int'(interval)) begin
          pending = 1'b1;
          counted = 0;
        end
      end
    end
  end

  // OUTPUT CHECK
  // Compared in every cycle from the first reset on, at the falling edge before the
  // inputs change.
  bit    checking = 1'b0;
  int    cycles_checked = 0;
  string phase = "reset";

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if (request !== (pending && enable)) begin
        fail($sformatf("%s: request %b, expected %b (interval %0d, enable %b)", phase, request,
                       pending && enable, interval, enable));
      end
      if (bank !== 3'(word % BANKS) || addr !== 10'(word / BANKS)) begin
        fail($sformatf("%s: bank %0d address %0d, expected word %0d", phase, bank, addr, word));
      end
    end
  end

  // SPEC BOUND
  // At most one word every SWEEP cycles, between takes under one unchanged SWEEP.
  int          cycle = 0;
  int          last_take_cycle = -1;
  logic [15:0] last_take_interval = '0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && taken === 1'b1) begin
      if (last_take_cycle >= 0 && interval == last_take_interval && interval != 16'd0
          && cycle - last_take_cycle < int'(interval)) begin
        fail($sformatf("%s: words taken %0d cycles apart at SWEEP %0d", phase, cycle - last_take_cycle,
                       interval));
      end
      last_take_cycle = cycle;
      last_take_interval = interval;
    end
  end

  // STIMULUS
  // Inputs change at the falling edge.
  task automatic drive(input logic next_enable, input logic [15:0] next_interval, input logic next_accept);
    @(negedge clk);
    enable = next_enable;
    interval = next_interval;
    accept = next_accept;
  endtask

  task automatic hold(input int cycles);
    repeat (cycles) begin
      drive(enable, interval, accept);
    end
  endtask

  // Cycles until a take, with enable and accept high in each of them.
  task automatic wait_take(output int cycles, input int limit);
    int start;
    start = takes;
    cycles = 0;
    do begin
      drive(1'b1, interval, 1'b1);
      cycles++;
      @(posedge clk);
      #(CLK_HALF / 4.0);
    end while (takes == start && cycles < limit);
    if (takes == start) begin
      fail($sformatf("%s: no request within %0d cycles", phase, limit));
    end
  endtask

  // TESTS
  // Free pacing: the first word SWEEP cycles after SWEEP is set, counting the cycle that
  // sets it, then every SWEEP + 1 cycles, around each carry of the count.
  task automatic test_pace();
    int intervals [] = '{1, 2, 3, 4, 5, 7, 8, 15, 16, 17, 100, 126, 127, 128, 129, 130, 200, 255, 256,
                         257, 1000, 1023, 1024, 4095, 4097, 32767, 32768, 65534, 65535};
    foreach (intervals[i]) begin
      int gap;
      int repeats;
      phase = $sformatf("pace at SWEEP %0d", intervals[i]);
      drive(1'b1, 16'd0, 1'b1);
      drive(1'b1, 16'(intervals[i]), 1'b1);
      wait_take(gap, intervals[i] + 2);
      if (gap != intervals[i]) begin
        fail($sformatf("%s: first word after %0d cycles, expected %0d", phase, gap, intervals[i]));
      end
      repeats = intervals[i] > 4096 ? 2 : 5;
      for (int r = 0; r < repeats; r++) begin
        wait_take(gap, intervals[i] + 2);
        if (gap != intervals[i] + 1) begin
          fail($sformatf("%s: words %0d cycles apart, expected %0d", phase, gap, intervals[i] + 1));
        end
      end
    end
  endtask

  // SWEEP = 0 stops the sweeper, also while it is disabled or holds a request, and a
  // count begun before the stop is not carried over. Case 0 stops it while disabled in
  // mid-count, case 1 while enabled in mid-count, case 2 with a request pending.
  task automatic test_stop();
    int intervals [] = '{2, 5, 64, 130, 200, 1000};
    foreach (intervals[i]) begin
      for (int where = 0; where < 3; where++) begin
        int sweep;
        int counted_before;
        int after_restart;
        int expected;
        int gap;
        sweep = intervals[i];
        phase = $sformatf("stop at SWEEP %0d, case %0d", sweep, where);
        drive(1'b1, 16'd0, 1'b0);
        drive(1'b1, 16'(sweep), 1'b0);
        counted_before = (where == 2) ? sweep : $urandom_range(1, sweep - 1);
        hold(counted_before - 1);
        if (where == 0) begin
          drive(1'b0, interval, 1'b0);
          hold(3);
        end
        drive(enable, 16'd0, 1'b0);
        hold($urandom_range(0, 3));
        drive(enable, 16'(sweep), 1'b0);
        after_restart = $urandom_range(0, 3);
        hold(after_restart);
        expected = (where == 0) ? sweep + 1 : sweep - after_restart;
        wait_take(gap, sweep + 2);
        if (gap != (expected < 1 ? 1 : expected)) begin
          fail($sformatf("%s: word %0d cycles after the restart, expected %0d", phase, gap,
                         expected < 1 ? 1 : expected));
        end
      end
    end
    phase = "SWEEP 0 for a long time";
    drive(1'b1, 16'd0, 1'b1);
    hold(3000);
    if (last_take_cycle > cycle - 3000) begin
      fail("a word was taken while SWEEP was 0");
    end
  endtask

  // Disabled in mid-count, the count holds and resumes, and a pending request waits.
  task automatic test_pause();
    for (int r = 0; r < 20; r++) begin
      int sweep;
      int first;
      int gap;
      sweep = $urandom_range(2, 300);
      phase = $sformatf("pause at SWEEP %0d", sweep);
      drive(1'b1, 16'd0, 1'b0);
      drive(1'b1, 16'(sweep), 1'b0);
      first = $urandom_range(1, sweep - 1);
      hold(first - 1);
      drive(1'b0, interval, 1'b1);
      hold($urandom_range(1, 500));
      wait_take(gap, sweep + 2);
      if (gap != sweep - first + 1) begin
        fail($sformatf("%s: word %0d cycles after the pause, expected %0d", phase, gap, sweep - first + 1));
      end
      drive(1'b1, interval, 1'b0);
      hold(sweep + 5);
      drive(1'b0, interval, 1'b1);
      hold($urandom_range(1, 50));
      wait_take(gap, 2);
    end
  endtask

  // The walk through all 6144 words and around, at the fastest pace.
  task automatic test_walk();
    int start;
    phase = "walk";
    drive(1'b1, 16'd1, 1'b1);
    start = takes;
    while (takes - start < WORDS + 20) begin
      drive(1'b1, 16'd1, 1'b1);
    end
  endtask

  // Busy banks, pauses and changes of SWEEP at random.
  task automatic test_random(input int cycles);
    phase = "random";
    for (int i = 0; i < cycles; i++) begin
      logic        next_enable;
      logic [15:0] next_interval;
      next_enable = ($urandom_range(99) < 10) ? !enable : enable;
      next_interval = interval;
      if ($urandom_range(999) < 3) begin
        case ($urandom_range(4))
          0: next_interval = 16'd0;
          1: next_interval = 16'($urandom);
          2: next_interval = 16'($urandom_range(1, 300));
          default: next_interval = 16'($urandom_range(1, 8));
        endcase
      end
      drive(next_enable, next_interval, $urandom_range(2) != 0);
    end
  endtask

  // SEQUENCE
  initial begin
    #(2.0);
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hold(4);

    test_pace();
    test_stop();
    test_pause();
    test_walk();
    test_random(100000);

    $display("%0d cycles checked, %0d words taken", cycles_checked, takes);
    if (errors == 0) begin
      $display("UNIT PASS: sweeper");
    end else begin
      $display("UNIT FAIL: sweeper, %0d errors", errors);
      $error("the sweeper differs from the model");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("UNIT FAIL: sweeper, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
