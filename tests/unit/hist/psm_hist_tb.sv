`timescale 1ns/1ps
// Unit testbench of the histogram, masks and readout against a behavioural model.
module psm_hist_tb;
  import psm_pkg::*;

  localparam realtime PERIOD = 9.765625ns;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // STIMULUS
  logic                upd_valid = 1'b0;
  logic                upd_first = 1'b0;
  logic                upd_last = 1'b0;
  logic [8:0]          upd_bin = '0;
  logic [5:0]          upd_row = '0;
  logic [COMMANDS-1:0] command = '0;
  logic                overrun_event = 1'b0;
  logic [2:0]          decay_shift = 3'd1;
  logic [15:0]         sweep_interval = '0;
  mask_cfg_t [3:0]     masks = '0;
  logic                rd_ready = 1'b1;

  // DUT
  logic          count_enable;
  logic          mask_trigger;
  logic [3:0]    mask_source;
  logic          trig_pulse;
  logic          rdo_start;
  logic          rdo_done;
  logic          rdo_issue;
  logic [12:0]   rdo_word;
  logic          rdo_rvalid;
  logic [31:0]   rdo_rdata;
  logic          rd_valid;
  logic [31:0]   rd_data;
  logic          rd_last;
  status_image_t status;

  psm_masks u_masks (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .masks(masks),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .trig_pulse(trig_pulse)
  );

  psm_hist u_hist (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_mode(1'b0),
    .decay_shift(decay_shift), .sweep_interval(sweep_interval), .command(command),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(upd_last),
    .upd_bin(upd_bin), .upd_row(upd_row),
    .count_enable(count_enable),
    .mask_trigger(mask_trigger), .mask_source(mask_source), .overrun_event(overrun_event),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .frozen(status.frozen), .readout_busy(status.readout_busy), .clearing(status.clearing),
    .overrun(status.overrun), .trigger_source(status.trigger_source),
    .spectra(status.spectra), .dropped(status.dropped)
  );

  psm_readout u_readout (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready)
  );

  assign status.commands_done = '0;

  // BEHAVIOURAL MODEL
  logic [31:0] model [WORDS];
  int          errors = 0;
  longint      cycle = 0;

  function automatic int word_of(input logic [8:0] bin, input logic [5:0] row);
    return int'(row) * 128 + int'(bin) / 4;
  endfunction

  function automatic logic [7:0] decayed(input logic [7:0] count, input logic [2:0] shift);
    int step;
    step = (int'(count) + (1 << shift) - 1) / (1 << shift);
    return 8'(int'(count) - step);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // OBSERVATION
  // Inputs change just after a rising edge, so the falling edge sees the
  // cycle's settled values.
  logic   clearing_seen = 1'b0;
  longint last_update [WORDS];
  longint last_sweep [WORDS];
  int     update_after_update [5];
  int     update_after_sweep [5];
  int     sweep_after_update [5];
  int     trig_count = 0;
  int     readouts = 0;
  int     read_index = 0;
  logic   stalled = 1'b0;
  logic [31:0] stalled_data;
  logic        stalled_last;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      last_update[i] = -100;
      last_sweep[i] = -100;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (status.clearing && !clearing_seen) begin
        for (int i = 0; i < WORDS; i++) model[i] = '0;
      end
      clearing_seen = status.clearing;

      if (count_enable) begin
        int word;
        int lane;
        longint spacing;

        word = word_of(upd_bin, upd_row);
        lane = int'(upd_bin[1:0]);
        if (model[word][8*lane +: 8] != 8'hFF) model[word][8*lane +: 8] += 8'd1;
        spacing = cycle - last_update[word];
        if (spacing <= 4) update_after_update[spacing]++;
        spacing = cycle - last_sweep[word];
        if (spacing <= 4) update_after_sweep[spacing]++;
        last_update[word] = cycle;
      end

      if (u_hist.sweep_taken) begin
        int word;
        longint spacing;

        word = int'(u_hist.sweep_addr) * 6 + int'(u_hist.sweep_bank);
        for (int j = 0; j < 4; j++) model[word][8*j +: 8] = decayed(model[word][8*j +: 8], decay_shift);
        spacing = cycle - last_update[word];
        if (spacing <= 3) fail($sformatf("sweep of word %0d %0d cycles after an update", word, spacing));
        if (spacing == 4) sweep_after_update[4]++;
        last_sweep[word] = cycle;
      end

      if (trig_pulse) begin
        trig_count++;
        if (!mask_trigger) fail("trig_pulse without mask_trigger");
      end

      // Readout stream
      if (stalled && !(rd_valid && rd_data == stalled_data && rd_last == stalled_last)) begin
        fail("readout word changed while stalled");
      end
      stalled = rd_valid & ~rd_ready;
      stalled_data = rd_data;
      stalled_last = rd_last;
      if (rd_valid && rd_ready) begin
        if (rd_data !== model[read_index]) begin
          fail($sformatf("readout word %0d is %08x, model %08x", read_index, rd_data, model[read_index]));
        end
        if (rd_last !== (read_index == WORDS - 1)) fail($sformatf("rd_last wrong at word %0d", read_index));
        if (rd_last) begin
          readouts++;
          read_index = 0;
        end else begin
          read_index++;
        end
      end
    end
  end

  // STREAM READY PATTERN
  int ready_percent = 100;
  int stall_length = 0;

  always @(posedge clk) begin
    #1;
    if (stall_length > 0) begin
      rd_ready <= 1'b0;
      stall_length--;
    end else begin
      rd_ready <= ($urandom_range(99) < ready_percent);
      if (ready_percent < 100 && $urandom_range(999) == 0) stall_length = $urandom_range(400, 50);
    end
  end

  // DRIVING
  task automatic tick();
    @(posedge clk);
    #1;
    upd_valid = 1'b0;
    upd_first = 1'b0;
    upd_last = 1'b0;
    command = '0;
    overrun_event = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // One update in this cycle; returns whether it was applied.
  task automatic update(input logic [8:0] bin, input logic [5:0] row, input logic first,
                        input logic last, output logic applied);
    upd_valid = 1'b1;
    upd_first = first;
    upd_last = last;
    upd_bin = bin;
    upd_row = row;
    @(negedge clk);
    applied = count_enable;
    tick();
  endtask

  task automatic pulse(input int which);
    command[which] = 1'b1;
  endtask

  // Spectrum rows are set by the test; bins go 1, 2, ..., 511, 0.
  logic [5:0] spectrum_rows [512];
  logic       applied [512];

  task automatic spectrum(input int gap = 0, input int command_index = -1, input int which = 0);
    for (int i = 0; i < 512; i++) begin
      logic [8:0] bin;

      bin = 9'((i + 1) % 512);
      if (i == command_index) pulse(which);
      update(bin, spectrum_rows[bin], i == 0, i == 511, applied[i]);
      if (gap > 0) idle(gap);
    end
  endtask

  function automatic int applied_total();
    int total;
    total = 0;
    for (int i = 0; i < 512; i++) total += int'(applied[i]);
    return total;
  endfunction

  // Bank contents, read through the kit's behavioural memory.
  function automatic logic [31:0] bank_word(input int word);
    case (word % 6)
      0: return u_hist.u_bank0.g_1024.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word / 6];
      1: return u_hist.u_bank1.g_1024.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word / 6];
      2: return u_hist.u_bank2.g_1024.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word / 6];
      3: return u_hist.u_bank3.g_1024.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word / 6];
      4: return u_hist.u_bank4.g_1024.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word / 6];
      default: return u_hist.u_bank5.g_1024.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word / 6];
    endcase
  endfunction

  task automatic check_banks(input string where);
    int wrong;
    wrong = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (bank_word(i) !== model[i]) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("%s: word %0d holds %08x, model %08x", where, i, bank_word(i), model[i]));
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d words differ", where, wrong));
  endtask

  // Reset, then end the reset clear with one spectrum boundary.
  task automatic start_live();
    logic applied_first;

    rst_n = 1'b0;
    sweep_interval = '0;
    masks = '0;
    ready_percent = 100;
    idle(4);
    rst_n = 1'b1;
    for (int i = 0; i < WORDS; i++) begin
      model[i] = '0;
      last_update[i] = -100;
      last_sweep[i] = -100;
    end
    read_index = 0;
    idle(1040);
    if (!status.clearing) fail("reset clear ended before a spectrum boundary");
    update(9'd1, 6'd0, 1'b1, 1'b0, applied_first);
    if (!applied_first) fail("first boundary after the reset clear was not applied");
    idle(2);
    if (status.clearing || status.frozen) fail("not live after the reset clear");
  endtask

  task automatic wait_readout(input int expected);
    int guard;
    guard = 0;
    while (readouts < expected && guard < 200000) begin
      tick();
      guard++;
    end
    if (readouts < expected) fail("readout did not finish");
    idle(4);
    if (status.readout_busy) fail("readout still busy after rd_last");
  endtask

  // TESTS
  task automatic test_spacing();
    logic applied_now;

    start_live();
    for (int d = 1; d <= 4; d++) begin
      for (int k = 0; k < 12; k++) begin
        update(9'(4 * d + k % 4), 6'd3, 1'b0, 1'b0, applied_now);
        if (d > 1) idle(d - 1);
      end
    end
    for (int k = 0; k < 60; k++) begin
      update(9'(64 + 4 * (k % 2)), 6'd9, 1'b0, 1'b0, applied_now);
    end
    for (int k = 0; k < 60; k++) begin
      update(9'(128 + 4 * (k % 3) + k % 4), 6'd10, 1'b0, 1'b0, applied_now);
    end
    for (int k = 0; k < 2000; k++) begin
      update(9'($urandom_range(511)), 6'($urandom_range(47)), 1'b0, 1'b0, applied_now);
    end
    idle(8);
    check_banks("update lane");

    decay_shift = 3'd2;
    sweep_interval = 16'd1;
    for (int k = 0; k < 6000; k++) begin
      int word;

      word = (int'(u_hist.sweep_addr) * 6 + int'(u_hist.sweep_bank) + WORDS - 3 + $urandom_range(9)) % WORDS;
      update(9'((word % 128) * 4 + $urandom_range(3)), 6'(word / 128), 1'b0, 1'b0, applied_now);
      if ($urandom_range(3) == 0) idle($urandom_range(3, 1));
    end
    sweep_interval = '0;
    idle(8);
    check_banks("update and sweep lanes");

    for (int d = 1; d <= 4; d++) begin
      $display("spacing %0d: update after update %0d, update after sweep %0d",
               d, update_after_update[d], update_after_sweep[d]);
      if (update_after_update[d] == 0) fail($sformatf("no update after update at spacing %0d", d));
      if (update_after_sweep[d] == 0) fail($sformatf("no update after sweep at spacing %0d", d));
    end
    $display("sweep after update at spacing 4: %0d", sweep_after_update[4]);
  endtask

  task automatic test_decay();
    logic applied_now;

    start_live();
    for (int k = 0; k < 300; k++) update(9'd0, 6'd0, 1'b0, 1'b0, applied_now);
    for (int k = 0; k < 300; k++) update(9'd511, 6'd47, 1'b0, 1'b0, applied_now);
    for (int k = 0; k < 3000; k++) begin
      update(9'($urandom_range(511)), 6'($urandom_range(47)), 1'b0, 1'b0, applied_now);
    end
    decay_shift = 3'd3;
    sweep_interval = 16'd1;
    idle(2 * WORDS + 100);
    sweep_interval = '0;
    idle(8);
    check_banks("decay by one eighth");

    decay_shift = 3'd1;
    sweep_interval = 16'd1;
    idle(9 * 2 * WORDS + 100);
    sweep_interval = '0;
    idle(8);
    check_banks("decay by halves");
    for (int i = 0; i < WORDS; i++) begin
      if (bank_word(i) != '0) begin
        fail($sformatf("word %0d did not decay to zero", i));
        break;
      end
    end

    for (int k = 0; k < 1000; k++) begin
      update(9'($urandom_range(511)), 6'($urandom_range(47)), 1'b0, 1'b0, applied_now);
    end
    decay_shift = 3'd0;
    sweep_interval = 16'd3;
    idle(4 * WORDS + 100);
    sweep_interval = '0;
    idle(8);
    check_banks("decay with shift 0");
  endtask

  task automatic test_saturation();
    logic applied_now;

    start_live();
    for (int k = 0; k < 300; k++) update(9'd5, 6'd47, 1'b0, 1'b0, applied_now);
    for (int k = 0; k < 300; k++) begin
      update(9'd6, 6'd47, 1'b0, 1'b0, applied_now);
      update(9'd7, 6'd46, 1'b0, 1'b0, applied_now);
    end
    for (int k = 0; k < 300; k++) begin
      update(9'd8, 6'd0, 1'b0, 1'b0, applied_now);
      idle(2);
    end
    idle(8);
    check_banks("saturation");
    if (bank_word(47 * 128 + 1) != 32'h00FF_FF00) fail("lanes 1 and 2 of word 6017 not saturated alone");
    if (bank_word(2) != 32'h0000_00FF) fail("word 2 not saturated");
  endtask

  task automatic test_clear();
    int   spectra_before;
    int   dropped_before;
    int   discarded;
    logic in_window;

    start_live();
    masks[0] = '{enable: 1'b1, threshold: 10'd20, row_hi: 6'd47, row_lo: 6'd45, bin_hi: 9'd511, bin_lo: 9'd0};
    for (int b = 0; b < 512; b++) spectrum_rows[b] = 6'(b % 8);
    spectrum();
    spectrum();
    spectra_before = status.spectra;
    dropped_before = status.dropped;
    spectrum(0, 200, CMD_CLEAR);
    if (applied_total() != 512) fail("spectrum in progress at the clear command was not applied whole");

    // Rows that would fire mask 0 while the clear runs.
    discarded = 0;
    for (int k = 0; k < 8; k++) begin
      in_window = status.clearing & ~u_hist.clear_waiting;
      for (int b = 0; b < 512; b++) spectrum_rows[b] = in_window ? 6'd46 : 6'(b % 8);
      spectrum($urandom_range(1));
      if (applied_total() == 512) break;
      if (applied_total() != 0) fail("part of a spectrum applied during a clear");
      discarded++;
    end
    spectrum();
    idle(8);
    $display("clear: %0d spectra discarded, DROPPED moved by %0d",
             discarded, int'(status.dropped) - dropped_before);
    if (discarded < 2) fail("clear window shorter than two spectra");
    if (int'(status.dropped) - dropped_before != discarded) fail("DROPPED count wrong");
    if (int'(status.spectra) - spectra_before != 3) fail("SPECTRA count wrong around a clear");
    if (trig_count != 0) fail("a mask fired during the clear");
    check_banks("after clear");
  endtask

  task automatic test_freeze_readout();
    int reads_before;
    int fired_at;

    start_live();
    for (int b = 0; b < 512; b++) spectrum_rows[b] = 6'((b * 7) % 48);
    spectrum();
    spectrum(0, 300, CMD_FREEZE);
    if (applied_total() != 512) fail("spectrum in progress at the freeze was not applied whole");
    spectrum();
    if (applied_total() != 0) fail("update applied after the freeze boundary");
    if (!status.frozen) fail("not frozen");
    idle(8);
    check_banks("frozen");

    // Readout while frozen, with ready stalls
    ready_percent = 60;
    reads_before = readouts;
    pulse(CMD_READOUT);
    tick();
    wait_readout(reads_before + 1);
    if (!status.frozen) fail("live after a readout without rearm");

    // Rearm while frozen: live at the next boundary
    pulse(CMD_REARM);
    tick();
    idle(20);
    spectrum();
    if (applied_total() != 512) fail("spectrum after a rearm not applied");

    // Readout while live, then a rearm and a mask crossing during the readout
    masks[1] = '{enable: 1'b1, threshold: 10'd100, row_hi: 6'd47, row_lo: 6'd0, bin_hi: 9'd511, bin_lo: 9'd0};
    masks[1].enable = 1'b0;
    spectrum(0, 100, CMD_READOUT);
    if (applied_total() != 512) fail("spectrum at a readout command not applied whole");
    masks[1].enable = 1'b1;
    reads_before = readouts;
    ready_percent = 30;
    spectrum(0, 50, CMD_REARM);
    if (applied_total() != 0) fail("update applied after a readout freeze");
    while (readouts == reads_before) begin
      spectrum();
      if (readouts == reads_before && applied_total() != 0) fail("update applied during a readout");
    end
    if (trig_count != 0) fail("a mask fired while frozen");
    spectrum();
    fired_at = -1;
    for (int i = 0; i < 512; i++) begin
      if (!applied[i] && fired_at < 0) fired_at = i;
    end
    if (fired_at != 101) fail($sformatf("mask crossing cut the spectrum at update %0d, not 101", fired_at));
    if (applied_total() != 101) fail("updates applied after the mask crossing");
    if (trig_count != 1) fail("trig_pulse count not one");
    if (status.trigger_source != 4'b0010) fail("trigger source not mask 1");
    wait_readout(reads_before + 2);
    pulse(CMD_ACK);
    tick();
    tick();
    if (status.trigger_source != 4'b0000) fail("ack did not clear the trigger source");
    ready_percent = 100;
  endtask

  task automatic mask_case(input string name, input int fire_index, input logic [3:0] source);
    int        reads_before;
    int        trig_before;
    int        cut;
    mask_cfg_t [3:0] saved;

    reads_before = readouts;
    trig_before = trig_count;
    spectrum();
    cut = 512;
    for (int i = 511; i >= 0; i--) begin
      if (!applied[i]) cut = i;
    end
    if (fire_index < 0) begin
      if (trig_count != trig_before || cut != 512) fail($sformatf("%s: fired", name));
    end else begin
      idle(2);
      if (trig_count != trig_before + 1) fail($sformatf("%s: trig_pulse count wrong", name));
      if (cut != fire_index + 1) fail($sformatf("%s: cut at %0d, not %0d", name, cut, fire_index + 1));
      if (status.trigger_source != source) fail($sformatf("%s: source %b", name, status.trigger_source));
      wait_readout(reads_before + 1);
      pulse(CMD_ACK);
      pulse(CMD_REARM);
      tick();
      saved = masks;
      masks = '0;
      spectrum();
      masks = saved;
      if (applied_total() != 512) fail($sformatf("%s: not live after rearm", name));
    end
  endtask

  task automatic test_masks();
    start_live();
    masks = '0;

    // Bin 0 is the last update of a spectrum
    for (int b = 0; b < 512; b++) spectrum_rows[b] = 6'd0;
    masks[0] = '{enable: 1'b1, threshold: 10'd0, row_hi: 6'd0, row_lo: 6'd0, bin_hi: 9'd0, bin_lo: 9'd0};
    mask_case("bin 0 row 0 threshold 0", 511, 4'b0001);
    masks[0].enable = 1'b0;

    for (int b = 0; b < 512; b++) spectrum_rows[b] = 6'd47;
    masks[1] = '{enable: 1'b1, threshold: 10'd0, row_hi: 6'd47, row_lo: 6'd47, bin_hi: 9'd511, bin_lo: 9'd511};
    mask_case("bin 511 row 47 threshold 0", 510, 4'b0010);
    masks[1].enable = 1'b0;

    masks[2] = '{enable: 1'b1, threshold: 10'd511, row_hi: 6'd47, row_lo: 6'd0, bin_hi: 9'd511, bin_lo: 9'd0};
    masks[3] = '{enable: 1'b1, threshold: 10'd1023, row_hi: 6'd47, row_lo: 6'd0, bin_hi: 9'd511, bin_lo: 9'd0};
    mask_case("threshold 511 and maximum", 511, 4'b0100);
    masks[2].enable = 1'b0;
    mask_case("maximum threshold alone", -1, 4'b0000);
    masks[3].enable = 1'b0;

    masks[0] = '{enable: 1'b1, threshold: 10'd0, row_hi: 6'd47, row_lo: 6'd0, bin_hi: 9'd100, bin_lo: 9'd100};
    masks[1] = '{enable: 1'b1, threshold: 10'd10, row_hi: 6'd47, row_lo: 6'd0, bin_hi: 9'd100, bin_lo: 9'd90};
    mask_case("two masks on one update", 99, 4'b0011);

    masks[0] = '{enable: 1'b1, threshold: 10'd0, row_hi: 6'd0, row_lo: 6'd0, bin_hi: 9'd511, bin_lo: 9'd0};
    masks[1] = '{enable: 1'b0, threshold: 10'd0, row_hi: 6'd47, row_lo: 6'd0, bin_hi: 9'd511, bin_lo: 9'd0};
    masks[2] = '{enable: 1'b1, threshold: 10'd0, row_hi: 6'd10, row_lo: 6'd20, bin_hi: 9'd511, bin_lo: 9'd0};
    mask_case("row 0 only, disabled and empty masks", -1, 4'b0000);

    // Overrun and ack
    overrun_event = 1'b1;
    tick();
    tick();
    if (!status.overrun) fail("overrun not set");
    pulse(CMD_ACK);
    tick();
    tick();
    if (status.overrun) fail("ack did not clear overrun");
  endtask

  // SEQUENCE
  initial begin
    string name;

    if (!$value$plusargs("test=%s", name)) name = "all";
    if (name == "all" || name == "spacing") test_spacing();
    if (name == "all" || name == "saturation") test_saturation();
    if (name == "all" || name == "clear") test_clear();
    if (name == "all" || name == "freeze") test_freeze_readout();
    if (name == "all" || name == "masks") test_masks();
    if (name == "all" || name == "decay") test_decay();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
