`timescale 1ns/1ps

// Unit testbench of sweeps and updates that meet on one histogram word.
module psm_hist_forward_tb;
  import psm_pkg::*;

  localparam realtime CLK_HALF = 8.138021 / 2.0;
  localparam int REPORT_LIMIT = 20;
  localparam int MINIMUM_HITS = 100;   // per order and spacing
  localparam int PLAN_LENGTH = 64;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = !clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN UNDER TEST
  logic [2:0]  decay_shift = 3'd0;
  logic [15:0] sweep_interval = '0;
  logic        upd_valid = 1'b0;
  logic        upd_first = 1'b0;
  logic [8:0]  upd_bin = '0;
  logic [5:0]  upd_row = '0;
  logic        count_enable;
  logic        rdo_start;
  logic        rdo_rvalid;
  logic [31:0] rdo_rdata;
  logic        frozen;
  logic        readout_busy;
  logic        clearing;
  logic        overrun;
  logic [3:0]  trigger_source;
  logic [15:0] spectra;
  logic [15:0] dropped;

  psm_hist u_dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_mode(1'b0),
    .decay_shift(decay_shift), .sweep_interval(sweep_interval), .command('0),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(1'b0), .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable), .mask_trigger(1'b0), .mask_source(4'd0), .overrun_event(1'b0),
    .rdo_start(rdo_start), .rdo_done(1'b0), .rdo_issue(1'b0), .rdo_word(13'd0),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .frozen(frozen), .readout_busy(readout_busy), .clearing(clearing), .overrun(overrun),
    .trigger_source(trigger_source), .spectra(spectra), .dropped(dropped)
  );

  // ERRORS
  int    errors = 0;
  int    count_errors = 0;
  int    order_errors = 0;
  string phase = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at cycle %0d, %s: %s", cycle, phase, message);
    end
  endtask

  // BANK CONTENTS
  // Word L lies in bank L mod 6 at address L / 6. The memory of the same-word model is read
  // and written directly, only while no operation is in flight.
  function automatic logic [31:0] bank_word(input int word);
    case (word % BANKS)
      0: return u_dut.u_bank0.g_1024.u_sram.u_core.memory[word / BANKS];
      1: return u_dut.u_bank1.g_1024.u_sram.u_core.memory[word / BANKS];
      2: return u_dut.u_bank2.g_1024.u_sram.u_core.memory[word / BANKS];
      3: return u_dut.u_bank3.g_1024.u_sram.u_core.memory[word / BANKS];
      4: return u_dut.u_bank4.g_1024.u_sram.u_core.memory[word / BANKS];
      default: return u_dut.u_bank5.g_1024.u_sram.u_core.memory[word / BANKS];
    endcase
  endfunction

  task automatic preload(input int word, input logic [31:0] value);
    case (word % BANKS)
      0: u_dut.u_bank0.g_1024.u_sram.u_core.memory[word / BANKS] = value;
      1: u_dut.u_bank1.g_1024.u_sram.u_core.memory[word / BANKS] = value;
      2: u_dut.u_bank2.g_1024.u_sram.u_core.memory[word / BANKS] = value;
      3: u_dut.u_bank3.g_1024.u_sram.u_core.memory[word / BANKS] = value;
      4: u_dut.u_bank4.g_1024.u_sram.u_core.memory[word / BANKS] = value;
      default: u_dut.u_bank5.g_1024.u_sram.u_core.memory[word / BANKS] = value;
    endcase
  endtask

  // Same-edge collisions that the model has counted on a bank.
  function automatic int bank_collisions(input int bank);
    case (bank)
      0: return u_dut.u_bank0.g_1024.u_sram.u_core.count;
      1: return u_dut.u_bank1.g_1024.u_sram.u_core.count;
      2: return u_dut.u_bank2.g_1024.u_sram.u_core.count;
      3: return u_dut.u_bank3.g_1024.u_sram.u_core.count;
      4: return u_dut.u_bank4.g_1024.u_sram.u_core.count;
      default: return u_dut.u_bank5.g_1024.u_sram.u_core.count;
    endcase
  endfunction

  // REFERENCE MODEL
  // Operations take effect in the order of issue. An update adds one to its byte lane and
  // saturates at 255, and a decay takes ceil(c / 2^s) from each of the four bytes.
  logic [31:0] model [WORDS];

  function automatic logic [7:0] incremented(input logic [7:0] count);
    return (count == 8'd255) ? count : count + 8'd1;
  endfunction

  function automatic logic [7:0] decayed(input logic [7:0] count, input int shift);
    int step;
    step = (int'(count) + (1 << shift) - 1) / (1 << shift);
    return 8'(int'(count) - step);
  endfunction

  // EXPECTED WRITES
  // Every operation writes its word back once, and each bank writes in the order of issue.
  localparam int IN_FLIGHT = 16;   // per bank, far above the loop's depth

  typedef struct packed {
    logic [12:0] word;
    logic        sweep;
    logic [63:0] issued;
    logic [31:0] prior;
    logic [31:0] result;
  } write_t;

  write_t expected [BANKS][IN_FLIGHT];
  int     expected_head [BANKS];
  int     expected_tail [BANKS];

  task automatic expect_write(input int word, input logic sweep, input logic [31:0] prior);
    int b;
    b = word % BANKS;
    if (expected_tail[b] - expected_head[b] == IN_FLIGHT) begin
      fail($sformatf("more than %0d operations in flight on bank %0d", IN_FLIGHT, b));
    end else begin
      expected[b][expected_tail[b] % IN_FLIGHT] = '{13'(word), sweep, 64'(cycle), prior, model[word]};
      expected_tail[b]++;
    end
  endtask

  function automatic string kind_name(input logic sweep);
    return sweep ? "sweep" : "update";
  endfunction

  task automatic check_writes();
    for (int b = 0; b < BANKS; b++) begin
      write_t entry;
      int     word;
      entry = expected[b][expected_head[b] % IN_FLIGHT];
      if (u_dut.bank_write_en[b] !== 1'b0) begin
        word = int'(u_dut.bank_write_addr[b]) * BANKS + b;
        if (u_dut.bank_write_en[b] !== 1'b1) begin
          fail($sformatf("bank %0d write enable unknown", b));
        end else if (expected_head[b] == expected_tail[b]) begin
          fail($sformatf("word %0d written with no operation in flight", word));
        end else begin
          expected_head[b]++;
          if (word != int'(entry.word) || u_dut.bank_write_data[b] !== entry.result) begin
            count_errors++;
            fail($sformatf("%s of word %0d issued at cycle %0d: word %0d written with %08x, expected %08x (from %08x)",
                           kind_name(entry.sweep), entry.word, entry.issued, word,
                           u_dut.bank_write_data[b], entry.result, entry.prior));
          end
        end
      end else if (expected_head[b] != expected_tail[b] && cycle - longint'(entry.issued) > 6) begin
        expected_head[b]++;
        fail($sformatf("%s of word %0d issued at cycle %0d was never written",
                       kind_name(entry.sweep), entry.word, entry.issued));
      end
    end
  endtask

  // HITS
  // A pair is two operations on one word with no other between them, by the order of the two
  // and the cycles between their issues. A held request is a cycle in which the sweeper asks
  // for a word that was updated one to three cycles before, with its bank free.
  localparam bit UPDATE = 1'b0;
  localparam bit SWEEP = 1'b1;

  longint last_issue [WORDS];
  bit     last_kind [WORDS];
  longint last_update [WORDS];
  int     pairs [2][2][1:4];
  int     held [1:3];

  // An update three cycles after a sweep reads its word on the edge of the sweep's write, and
  // the model of that bank counts the collision in the cycle after the read.
  longint met_due [BANKS] = '{default: -1};
  int     collisions_before [BANKS] = '{default: 0};
  int     met_in_sram = 0;

  task automatic note_pair(input int word, input bit kind);
    longint spacing;
    spacing = cycle - last_issue[word];
    if (spacing >= 1 && spacing <= 4) pairs[last_kind[word]][kind][spacing]++;
    if (spacing == 3 && last_kind[word] == SWEEP && kind == UPDATE) met_due[word % BANKS] = cycle + 2;
    last_issue[word] = cycle;
    last_kind[word] = kind;
  endtask

  task automatic note_collisions();
    for (int b = 0; b < BANKS; b++) begin
      if (met_due[b] == cycle && bank_collisions(b) > collisions_before[b]) met_in_sram++;
      collisions_before[b] = bank_collisions(b);
    end
  endtask

  // OBSERVATION
  // Inputs change just after a rising edge, and the falling edge sees the cycle's issues.
  bit checking = 1'b0;
  int sweep_next = 0;
  int sweeps_taken = 0;
  int updates_applied = 0;

  always @(negedge clk) begin
    if (checking) observe();
  end

  task automatic observe();
    int          update_word;
    int          sweep_word;
    int          lane;
    bit          bank_busy;
    longint      age;
    logic [31:0] prior;

    check_writes();
    note_collisions();

    if (count_enable !== 1'b0 && count_enable !== 1'b1) fail("count_enable unknown");
    update_word = int'(upd_row) * 128 + int'(upd_bin) / 4;

    // Sweep issue rule
    if (u_dut.sweep_request === 1'b1) begin
      sweep_word = int'(u_dut.sweep_addr) * BANKS + int'(u_dut.sweep_bank);
      if (sweep_word != sweep_next) fail($sformatf("sweeper asks for word %0d, expected %0d", sweep_word, sweep_next));
      bank_busy = (count_enable === 1'b1) && (update_word % BANKS == sweep_word % BANKS);
      age = cycle - last_update[sweep_word];
      if (!bank_busy && age >= 1 && age <= 3) held[age]++;
      if (u_dut.sweep_taken === 1'b1) begin
        if (bank_busy) begin
          order_errors++;
          fail($sformatf("sweep of word %0d issued beside an update of word %0d in its bank", sweep_word, update_word));
        end
        if (age >= 1 && age <= 3) begin
          order_errors++;
          fail($sformatf("sweep of word %0d issued %0d cycles after an update of it", sweep_word, age));
        end
        note_pair(sweep_word, SWEEP);
        prior = model[sweep_word];
        for (int j = 0; j < 4; j++) begin
          model[sweep_word][8*j +: 8] = decayed(model[sweep_word][8*j +: 8], int'(decay_shift));
        end
        expect_write(sweep_word, SWEEP, prior);
        sweep_next = (sweep_next + 1) % WORDS;
        sweeps_taken++;
      end
    end else if (u_dut.sweep_taken !== 1'b0) begin
      fail("sweep taken without a request");
    end

    // Update issue
    if (count_enable === 1'b1) begin
      lane = int'(upd_bin) % 4;
      note_pair(update_word, UPDATE);
      prior = model[update_word];
      model[update_word][8*lane +: 8] = incremented(model[update_word][8*lane +: 8]);
      expect_write(update_word, UPDATE, prior);
      last_update[update_word] = cycle;
      updates_applied++;
    end
  endtask

  // DRIVING
  task automatic step();
    @(posedge clk);
    #1;
    upd_valid = 1'b0;
    upd_first = 1'b0;
  endtask

  task automatic drive_update(input int word, input int lane);
    upd_valid = 1'b1;
    upd_bin = 9'((word % 128) * 4 + lane);
    upd_row = 6'(word / 128);
  endtask

  // An update of another word in some cycles, a quarter of them in the bank of the word under test.
  task automatic background(input int word);
    int other;
    if ($urandom_range(99) < 40) begin
      if ($urandom_range(3) == 0) begin
        other = (word + BANKS * $urandom_range(1, WORDS / BANKS - 1)) % WORDS;
      end else begin
        do other = $urandom_range(WORDS - 1); while (other == word);
      end
      drive_update(other, $urandom_range(3));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // Counts near zero and saturation in half of the byte lanes.
  function automatic logic [7:0] start_count();
    int edges [] = '{0, 1, 2, 3, 126, 127, 128, 129, 252, 253, 254, 255};
    if ($urandom_range(1) == 0) return 8'(edges[$urandom_range(edges.size() - 1)]);
    return 8'($urandom_range(255));
  endfunction

  // TRIAL
  // The word is the sweeper's next one, reached by sweeping a few words first. For update
  // then sweep the request is raised the given number of cycles after the update, and for
  // sweep then update the update follows the observed sweep issue by that spacing.
  task automatic trial(input bit update_first, input int spacing);
    int          word;
    int          plan [PLAN_LENGTH];
    int          arm_at;
    int          offset;
    int          taken_at;
    int          start;
    int          last_planned;
    logic [31:0] value;

    phase = $sformatf("%s at spacing %0d", update_first ? "update then sweep" : "sweep then update", spacing);

    // Skip ahead
    start = sweeps_taken + $urandom_range(0, 8);
    if (sweeps_taken < start) begin
      sweep_interval = 16'd1;
      while (sweeps_taken < start) begin
        background(sweep_next);
        step();
      end
      sweep_interval = 16'd0;
    end
    idle(6);

    // Start counts
    word = sweep_next;
    decay_shift = 3'($urandom_range(7));
    for (int j = 0; j < 4; j++) value[8*j +: 8] = start_count();
    preload(word, value);
    model[word] = value;

    // Plan
    foreach (plan[i]) plan[i] = -1;
    if (update_first) begin
      plan[0] = $urandom_range(3);
      arm_at = spacing - 1;
      if ($urandom_range(3) == 0) plan[spacing + $urandom_range(3)] = $urandom_range(3);
    end else if ($urandom_range(2) == 0) begin
      plan[0] = $urandom_range(3);
      arm_at = $urandom_range(3, 4);
    end else begin
      arm_at = 0;
    end

    // Run
    start = sweeps_taken;
    taken_at = -1;
    offset = 0;
    forever begin
      if (offset == arm_at) sweep_interval = 16'd1;
      if (taken_at < 0 && sweeps_taken > start) begin
        taken_at = offset - 1;
        sweep_interval = 16'd0;
        if (!update_first) begin
          plan[taken_at + spacing] = $urandom_range(3);
          if ($urandom_range(2) == 0) plan[taken_at + spacing + $urandom_range(1, 4)] = $urandom_range(3);
        end
      end
      last_planned = -1;
      foreach (plan[i]) if (plan[i] >= 0) last_planned = i;
      if (taken_at >= 0 && offset > last_planned) break;
      if (offset >= PLAN_LENGTH - 8) begin
        fail($sformatf("sweep of word %0d not issued within %0d cycles", word, offset));
        sweep_interval = 16'd0;
        break;
      end
      if (plan[offset] >= 0) drive_update(word, plan[offset]);
      else background(word);
      step();
      offset++;
    end
    idle(6);

    if (bank_word(word) !== model[word]) begin
      count_errors++;
      fail($sformatf("word %0d holds %08x, model %08x", word, bank_word(word), model[word]));
    end
  endtask

  // SEQUENCE
  initial begin
    int trials;
    int order [];
    int wrong;
    int fewest;

    if (!$value$plusargs("trials=%d", trials)) trials = 160;
    foreach (last_issue[i]) begin
      last_issue[i] = -100;
      last_update[i] = -100;
      last_kind[i] = UPDATE;
      model[i] = '0;
    end

    // Reset clear, ended by one spectrum boundary
    idle(4);
    rst_n = 1'b1;
    idle(1040);
    if (clearing !== 1'b1) fail("reset clear ended before a spectrum boundary");
    for (int i = 0; i < WORDS; i++) begin
      if (bank_word(i) !== '0) begin
        fail($sformatf("word %0d is %08x after the reset clear", i, bank_word(i)));
        break;
      end
    end
    checking = 1'b1;
    drive_update(0, 0);
    upd_first = 1'b1;
    @(negedge clk);
    if (count_enable !== 1'b1) fail("first spectrum boundary after the reset clear not applied");
    step();
    idle(6);

    // Trials in random order
    order = new [8 * trials];
    foreach (order[i]) order[i] = i % 8;
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) trial(order[i] / 4 == 1, order[i] % 4 + 1);

    // Whole histogram
    phase = "end";
    idle(8);
    for (int b = 0; b < BANKS; b++) begin
      if (expected_tail[b] != expected_head[b]) begin
        fail($sformatf("%0d operations on bank %0d never written", expected_tail[b] - expected_head[b], b));
      end
    end
    wrong = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (bank_word(i) !== model[i]) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("word %0d holds %08x, model %08x", i, bank_word(i), model[i]));
      end
    end
    if (wrong > 0) begin
      count_errors++;
      fail($sformatf("%0d words differ from the model at the end", wrong));
    end

    // Hit counts
    fewest = -1;
    for (int d = 1; d <= 4; d++) begin
      int hits;
      hits = pairs[SWEEP][UPDATE][d];
      $display("sweep then update at spacing %0d: %0d hits (at least %0d)", d, hits, MINIMUM_HITS);
      if (hits < MINIMUM_HITS) fail($sformatf("sweep then update at spacing %0d hit %0d times", d, hits));
      if (fewest < 0 || hits < fewest) fewest = hits;
    end
    $display("sweep then update at spacing 3: %0d reads met the write in the SRAM (at least %0d)", met_in_sram,
             MINIMUM_HITS);
    if (met_in_sram < MINIMUM_HITS) fail($sformatf("only %0d reads met a sweep's write in the SRAM", met_in_sram));
    for (int d = 1; d <= 4; d++) begin
      int hits;
      hits = (d < 4) ? held[d] : pairs[UPDATE][SWEEP][4];
      if (d < 4) begin
        $display("update then sweep at spacing %0d: %0d hits, requests held (at least %0d)", d, hits, MINIMUM_HITS);
      end else begin
        $display("update then sweep at spacing %0d: %0d hits, sweeps issued (at least %0d)", d, hits, MINIMUM_HITS);
      end
      if (hits < MINIMUM_HITS) fail($sformatf("update then sweep at spacing %0d hit %0d times", d, hits));
      if (hits < fewest) fewest = hits;
    end
    for (int d = 1; d <= 3; d++) begin
      if (pairs[UPDATE][SWEEP][d] != 0) $display("update then sweep issued at spacing %0d: %0d", d, pairs[UPDATE][SWEEP][d]);
    end
    $display("update then update at spacings 1 to 4: %0d %0d %0d %0d", pairs[UPDATE][UPDATE][1],
             pairs[UPDATE][UPDATE][2], pairs[UPDATE][UPDATE][3], pairs[UPDATE][UPDATE][4]);
    $display("%0d trials, %0d updates, %0d sweeps, %0d same-word SRAM collisions, %0d count errors, %0d order errors",
             order.size(), updates_applied, sweeps_taken, sram_collision_pkg::total, count_errors, order_errors);

    if (errors == 0) begin
      $display("UNIT PASS: sweeper forward, fewest hits %0d", fewest);
    end else begin
      $display("UNIT FAIL: sweeper forward, %0d errors", errors);
      $error("the histogram differs from the model");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("UNIT FAIL: sweeper forward, watchdog in %s", phase);
    $error("watchdog");
    $finish;
  end

endmodule
