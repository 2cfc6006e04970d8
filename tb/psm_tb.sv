`timescale 1ns / 1ps

module psm_tb;

  // RING AND REGISTERS
  localparam logic [7:0] NODE = 8'h2C;
  localparam logic [7:0] OTHER_NODE = 8'h2D;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_REF = 7'h01;
  localparam logic [6:0] REG_DECAY = 7'h02;
  localparam logic [6:0] REG_SWEEP = 7'h03;
  localparam logic [6:0] REG_CMD = 7'h04;
  localparam logic [6:0] REG_CMD_DONE = 7'h05;
  localparam logic [6:0] REG_STATUS = 7'h06;
  localparam logic [6:0] REG_SPECTRA = 7'h07;
  localparam logic [6:0] REG_DROPPED = 7'h08;
  localparam logic [15:0] ID_VALUE = 16'h5053;

  localparam int CMD_FREEZE = 0;
  localparam int CMD_READOUT = 1;
  localparam int CMD_REARM = 2;
  localparam int CMD_CLEAR = 3;
  localparam int CMD_ACK = 4;

  localparam int ST_FROZEN = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_CLEARING = 2;
  localparam int ST_OVERRUN = 3;

  // HISTOGRAM
  localparam int WORDS = 6144;
  localparam int CELLS = 4 * WORDS;
  localparam int BLOCK = 256;
  localparam int SPECTRUM = 512;
  localparam real RESET_NS = 320.0;     // 8 ring_clk cycles, the minimum reset length

  // CASE FILE LAYOUT
  localparam int CASE_WORDS = 'hD200;
  localparam int LEAD = 'h0040;
  localparam int REG_LISTS = 'h0080;
  localparam int REG_LIST_WORDS = 24;
  localparam int BLOCKS = 'h0200;
  localparam int SNAPSHOTS = 'h1200;
  localparam logic [31:0] END = 32'hFFFFFFFF;

  localparam int F_WIDTH = 0;
  localparam int F_BLOCKS = 1;
  localparam int F_REF = 2;
  localparam int F_DECAY = 3;
  localparam int F_BAIT = 4;
  localparam int F_CROSS_OFFSET = 5;
  localparam int F_CROSS_INDEX = 6;
  localparam int F_CROSS_MASKS = 7;
  localparam int F_BAIT_FULL = 8;
  localparam int F_BAIT2 = 9;
  localparam int F_CROSS2_OFFSET = 10;
  localparam int F_CROSS2_INDEX = 11;
  localparam int F_CROSS2_MASKS = 12;
  localparam int F_BAIT2_FULL = 13;
  localparam int F_FIXED_FRAMES = 14;
  localparam int F_SPECTRA_NEEDED = 16;
  localparam int F_BASE = 18;
  localparam int F_ALT_BLOCK = 19;
  localparam int F_STEPS = 20;
  localparam int F_STEP_MASKS = 28;
  localparam int F_STEP_SPECTRA = 35;
  localparam int F_TOP_STEP = 42;
  localparam int F_TOP_REF = 43;

  // CLOCKS AND RESETS
  real clk_period = 9.765625;
  real ring_period = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = !clk;
  end

  // The ring clock starts at an odd offset so that its edges never line up with those of clk.
  initial begin
    #(7.3);
    forever #(ring_period / 2.0) ring_clk = !ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // DESIGN UNDER TEST
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_last;
  logic        rd_ready = 1'b1;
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

  // CHECKING
  string test = "workload";
  int errors = 0;
  bit started = 1'b0;                   // outputs are judged once the first reset has acted

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition) fail(text);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CASE DATA
  logic [31:0] case_mem [0:CASE_WORDS-1];

  function automatic int fact(input int index);
    return int'(case_mem[index]);
  endfunction

  task automatic load_case(input string name);
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
    $readmemh($sformatf("tests/cases/%s.hex", name), case_mem);
    check(fact(F_BLOCKS) > 0, $sformatf("tests/cases/%s.hex holds no blocks", name));
    check(fact(F_WIDTH) == psm_pkg::FFT_WIDTH, $sformatf("tests/cases/%s.hex is for FFT width %0d, the design has %0d", name,
                                                         fact(F_WIDTH), psm_pkg::FFT_WIDTH));
  endtask

  function automatic logic [7:0] snapshot_byte(input int number, input int place);
    logic [31:0] word;
    word = case_mem[SNAPSHOTS + number * WORDS + place / 4];
    return word[8 * (place % 4) +: 8];
  endfunction

  // SAMPLE STREAM
  localparam int STROBE_REGULAR = 0;
  localparam int STROBE_INSIDE = 1;
  localparam int STROBE_BURST = 2;

  bit stream_on = 1'b0;
  int strobe_mode = STROBE_REGULAR;
  int base_kind = 0;
  int block_kind [int];                 // planned kind of a block, by block number
  int block_now = 0;                    // block being sent
  int sample_now = 0;
  int kind_now = 0;
  longint block_start [int];            // cycle of the first sample of each block
  longint block_end [int];              // cycle of the last sample of each block
  bit strobe_phase = 1'b0;
  real credit = 8.0;
  int pause_left = 0;
  int burst_left = 0;
  bit force_sample = 1'b0;              // a sample on the next edge, out of the regular pattern
  int junk_left = 0;                    // samples ahead of the stream, for edges that must ignore them

  function automatic void restart_stream();
    block_now = 0;
    sample_now = 0;
    block_kind.delete();
    block_start.delete();
    block_end.delete();
  endfunction

  function automatic logic [23:0] next_sample();
    logic [23:0] value;
    if (sample_now == 0) begin
      kind_now = block_kind.exists(block_now) ? block_kind[block_now] : base_kind;
      block_start[block_now] = cycle;
    end
    value = case_mem[BLOCKS + kind_now * BLOCK + sample_now][23:0];
    if (sample_now == BLOCK - 1) begin
      block_end[block_now] = cycle;
      sample_now = 0;
      block_now++;
    end else begin
      sample_now++;
    end
    return value;
  endfunction

  function automatic bit strobe_now();
    bit send;
    case (strobe_mode)
      STROBE_INSIDE: begin
        // At most 8 samples ahead of the regular pace in any window, with random late gaps.
        credit = (credit + 0.5 > 8.0) ? 8.0 : credit + 0.5;
        if (pause_left > 0) begin
          pause_left--;
          send = 1'b0;
        end else if ($urandom_range(0, 199) == 0) begin
          pause_left = $urandom_range(5, 40);
          send = 1'b0;
        end else begin
          send = credit >= 1.0 && $urandom_range(0, 99) < 62;
        end
        if (send) credit -= 1.0;
      end
      STROBE_BURST: begin
        send = 1'b1;
        if (--burst_left <= 0) strobe_mode = STROBE_REGULAR;
      end
      default: begin
        strobe_phase = !strobe_phase;
        send = strobe_phase;
      end
    endcase
    return send;
  endfunction

  always @(posedge clk) begin
    logic [23:0] value;
    if (junk_left > 0) begin
      junk_left--;
      smp_valid <= 1'b1;
      smp_i <= 12'($urandom);
      smp_q <= 12'($urandom);
    end else if (force_sample) begin
      force_sample = 1'b0;
      strobe_phase = 1'b1;
      value = next_sample();
      smp_valid <= 1'b1;
      smp_i <= value[23:12];
      smp_q <= value[11:0];
    end else if (stream_on && strobe_now()) begin
      value = next_sample();
      smp_valid <= 1'b1;
      smp_i <= value[23:12];
      smp_q <= value[11:0];
    end else begin
      smp_valid <= 1'b0;
      smp_i <= 12'($urandom);
      smp_q <= 12'($urandom);
    end
  end

  function automatic void plan_block(input int number, input int kind);
    block_kind[number] = kind;
  endfunction

  // Start time of a block that may not have been sent yet, at the regular pace.
  function automatic longint start_of(input int number);
    if (block_start.exists(number)) return block_start[number];
    return block_start[block_now] + longint'(number - block_now) * SPECTRUM;
  endfunction

  task automatic start_stream();
    int count;
    restart_stream();
    count = 0;
    while (case_mem[LEAD + count] != END && count < 64) begin
      block_kind[count] = int'(case_mem[LEAD + count]);
      count++;
    end
    strobe_phase = 1'b0;
    stream_on = 1'b1;
  endtask

  // READOUT STREAM
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_MANUAL = 2;

  int ready_mode = READY_ALWAYS;
  bit ready_manual = 1'b1;
  logic [31:0] seen [0:WORDS-1];
  int seen_words = 0;
  int snapshots_done = 0;
  int last_flags = 0;
  bit hold_last = 1'b0;                 // keep rd_ready low on the rd_last word
  longint words_total = 0;
  bit held = 1'b0;
  logic [31:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    if (started && rst_n) begin
      if (held) begin
        check(rd_valid === 1'b1, "rd_valid fell while the word was not accepted");
        check(rd_data === held_data && rd_last === held_last, "rd_data or rd_last changed while rd_ready was low");
      end
      if (rd_valid === 1'b1 && rd_ready) begin
        check(!$isunknown(rd_data), "rd_data unknown on a transfer");
        if (seen_words < WORDS) seen[seen_words] = rd_data;
        words_total++;
        check(rd_last === (seen_words == WORDS - 1), $sformatf("rd_last is %b on word %0d", rd_last, seen_words));
        if (rd_last === 1'b1) begin
          last_flags++;
          snapshots_done++;
          seen_words = 0;
        end else begin
          seen_words++;
          if (seen_words > WORDS) fail("a snapshot runs past 6144 words");
        end
      end
      held = rd_valid === 1'b1 && !rd_ready;
      held_data = rd_data;
      held_last = rd_last;
      check(!$isunknown(rd_valid) && !$isunknown(trig_pulse), "rd_valid or trig_pulse unknown after reset");
    end else begin
      held = 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: rd_ready <= $urandom_range(0, 99) < 70;
      READY_MANUAL: rd_ready <= ready_manual;
      default: rd_ready <= 1'b1;
    endcase
    if (hold_last && seen_words == WORDS - 1) rd_ready <= 1'b0;
  end

  task automatic wait_snapshot(input int count, input longint timeout_cycles, input string what);
    longint limit;
    limit = cycle + timeout_cycles;
    while (snapshots_done < count && cycle < limit) @(posedge clk);
    check(snapshots_done >= count, $sformatf("%s: no complete snapshot within %0d cycles", what, timeout_cycles));
  endtask

  // TRIGGER
  // trig_pulse holds from a mask firing until the core handles an ack. The bench sees an ack only
  // when its byte 3 arrives, so a fall is accepted from then until that ack's deadline, 16 ring_clk
  // cycles and 2 clk cycles later, and trig_pulse must be low at the deadline unless a newer
  // trigger may have been kept.
  int triggers = 0;
  int trigger_falls = 0;
  longint trigger_cycle = 0;
  logic trig_before = 1'b0;
  realtime rise_time = -1.0;
  realtime rearm_time = -1.0;           // byte 3 of the last rearm
  realtime ack_time = -1.0;             // byte 3 of the last ack since the last reset
  realtime ack_arrivals [$];
  realtime ack_deadlines [$];
  bit ack_due [$];
  int trig_expect = -1;                 // a level held in every cycle, or -1
  string trig_expect_what;

  // A trigger is kept against an ack when it rose after the ack arrived, or when a rearm that came
  // between the rise and the ack let a mask fire again while trig_pulse was high.
  function automatic bit trigger_kept(input realtime arrival);
    return rise_time > arrival || (rearm_time > rise_time && rearm_time < arrival);
  endfunction

  function automatic bit trigger_cleared();
    return ack_time >= 0.0 && !trigger_kept(ack_time);
  endfunction

  function automatic void note_command(input logic [7:0] bits);
    realtime arrival;
    arrival = $realtime - ring_period;
    if (bits[CMD_REARM]) rearm_time = arrival;
    if (bits[CMD_ACK]) begin
      ack_time = arrival;
      ack_arrivals.push_back(arrival);
      ack_deadlines.push_back(arrival + 16.0 * ring_period + 2.0 * clk_period);
      ack_due.push_back(1'b1);
    end
  endfunction

  function automatic void forget_acks();
    ack_arrivals.delete();
    ack_deadlines.delete();
    ack_due.delete();
    ack_time = -1.0;
  endfunction

  function automatic void expect_trigger(input int level, input string what);
    trig_expect = level;
    trig_expect_what = what;
  endfunction

  always @(posedge clk) begin
    if (started && rst_n) begin
      if (trig_pulse === 1'b1 && trig_before !== 1'b1) begin
        triggers++;
        trigger_cycle = cycle;
        rise_time = $realtime;
      end
      if (trig_pulse === 1'b0 && trig_before === 1'b1) begin
        trigger_falls++;
        check(ack_arrivals.size() > 0, "trig_pulse fell with no ack");
      end
      while (ack_deadlines.size() > 0 && ack_deadlines[0] < $realtime) begin
        if (ack_due[0] && trig_pulse === 1'b1 && !trigger_kept(ack_arrivals[0])) begin
          fail($sformatf("trig_pulse still high %0.1f ns after the ack's byte 3", $realtime - ack_arrivals[0]));
        end
        void'(ack_arrivals.pop_front());
        void'(ack_deadlines.pop_front());
        void'(ack_due.pop_front());
      end
      if (trig_expect >= 0 && trig_pulse !== 1'(trig_expect)) begin
        fail($sformatf("%s: trig_pulse is %b, not %0d", trig_expect_what, trig_pulse, trig_expect));
        trig_expect = -1;
      end
      trig_before = trig_pulse;
    end else begin
      trig_before = 1'b0;
      forget_acks();
    end
  end

  // A command written shortly before a ring reset may or may not be carried out.
  always @(negedge ring_rst_n) begin
    foreach (ack_due[i]) ack_due[i] = 1'b0;
    ack_time = -1.0;
  end

  task automatic wait_trigger(input int count, input longint timeout_cycles, input string what);
    longint limit;
    limit = cycle + timeout_cycles;
    while (triggers < count && cycle < limit) @(posedge clk);
    check(triggers >= count, $sformatf("%s: no trigger within %0d cycles", what, timeout_cycles));
  endtask

  // REGISTER RING
  // Bytes wait in a queue and leave one a cycle, so frames pushed together follow each other with no idle byte.
  logic [8:0] ring_queue [$];
  int ring_queue_tag [$];
  logic [15:0] ring_result [int];
  bit ring_lost [int];
  int ring_tag = 0;
  int ring_resets = 0;                  // a frame cut by a ring reset never completes

  logic [8:0] driven1 = '0, driven2 = '0;
  int tag1 = -1, tag2 = -1;
  bit window2 = 1'b1;
  int out_position = 4;
  logic [7:0] out_node;
  logic [7:0] out_command;
  logic [15:0] out_value;
  bit out_handled;
  bit out_cut;
  int out_tag = -1;
  int ring_quiet = 0;                   // edges since ring_rst_n rose

  function automatic void close_frame();
    if (out_tag >= 0) begin
      ring_result[out_tag] = out_value;
      ring_lost[out_tag] = out_cut || !out_handled;
    end
    out_tag = -1;
    out_position = 4;
  endfunction

  // A byte that the node samples while its reset is asserted, or on the first two edges after the
  // release, is in the reset window: it leaves unchanged with the frame strobe low, and a frame that
  // starts in the window is not acted on.
  always @(posedge ring_clk) begin
    logic [8:0] next;
    int next_tag;
    bit window;
    logic [7:0] want;

    ring_quiet = ring_rst_n ? ring_quiet + 1 : 0;
    window = !ring_rst_n || ring_quiet <= 2;

    // judge the byte that the node sampled on the previous edge
    if (started && ring_cycle >= 2) begin
      want = driven2[7:0];
      if (driven2[8]) begin
        if (out_position < 4) close_frame();
        out_position = 0;
        out_handled = !window2;
        out_cut = 1'b0;
        out_tag = tag2;
        out_node = driven2[7:0];
      end else if (out_position < 4) begin
        out_position++;
        out_cut = out_cut || window2;
        if (out_position == 1) out_command = driven2[7:0];
      end
      if (out_position inside {2, 3} && out_handled && !window2 && out_node == NODE && out_command[7]) begin
        if (out_position == 2) out_value[15:8] = ring_out_data;
        else out_value[7:0] = ring_out_data;
      end else begin
        check(ring_out_data === want, $sformatf("ring byte %h left as %h (frame byte %0d)", want, ring_out_data, out_position));
      end
      if (!ring_rst_n || window2) begin
        check(ring_out_frame === 1'b0, "ring_out_frame high in the ring reset window");
      end else begin
        check(ring_out_frame === driven2[8], $sformatf("ring frame strobe %b left as %b", driven2[8], ring_out_frame));
      end
      if (out_position == 3 && out_handled && !out_cut && out_node == NODE && out_command == {1'b0, REG_CMD}) begin
        note_command(driven2[7:0]);
      end
      if (out_position == 3) close_frame();
    end

    // drive the next byte
    if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
      next_tag = ring_queue_tag.pop_front();
    end else begin
      next = {1'b0, 8'($urandom)};
      next_tag = -1;
    end
    ring_in_frame <= next[8];
    ring_in_data <= next[7:0];
    driven2 = driven1;
    tag2 = tag1;
    window2 = window;
    driven1 = next;
    tag1 = next_tag;
  end

  function automatic int push_frame(input logic [7:0] node, input logic [7:0] command, input logic [15:0] data);
    int tag;
    tag = ring_tag++;
    ring_queue.push_back({1'b1, node});
    ring_queue.push_back({1'b0, command});
    ring_queue.push_back({1'b0, data[15:8]});
    ring_queue.push_back({1'b0, data[7:0]});
    repeat (4) ring_queue_tag.push_back(tag);
    return tag;
  endfunction

  task automatic ring_drain();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    void'(push_frame(NODE, {1'b0, address}, data));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] data);
    int tag;
    int epoch;
    epoch = ring_resets;
    tag = push_frame(NODE, {1'b1, address}, 16'($urandom));
    while (!ring_result.exists(tag) && epoch == ring_resets) @(posedge ring_clk);
    data = 'x;
    if (ring_result.exists(tag) && !ring_lost[tag]) data = ring_result[tag];
    ring_result.delete(tag);
    ring_lost.delete(tag);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("%s: register %h reads %h, not %h", what, address, data, value));
  endtask

  task automatic write_list(input int number);
    int base;
    base = REG_LISTS + number * REG_LIST_WORDS;
    for (int i = 0; i < REG_LIST_WORDS && case_mem[base + i] != END; i++) begin
      reg_write(case_mem[base + i][22:16], case_mem[base + i][15:0]);
    end
  endtask

  task automatic check_list(input int number, input string what);
    int base;
    base = REG_LISTS + number * REG_LIST_WORDS;
    for (int i = 0; i < REG_LIST_WORDS && case_mem[base + i] != END; i++) begin
      expect_register(case_mem[base + i][22:16], case_mem[base + i][15:0], what);
    end
  endtask

  // COMMANDS
  int commands [5] = '{0, 0, 0, 0, 0};

  function automatic logic [15:0] command_word();
    logic [15:0] word;
    word = '0;
    for (int i = 0; i < 5; i++) word[3 * i +: 3] = 3'(commands[i]);
    return word;
  endfunction

  task automatic command(input int number);
    reg_write(REG_CMD, 16'(1 << number));
    commands[number] = (commands[number] + 1) % 8;
  endtask

  task automatic wait_commands_done(input string what);
    logic [15:0] done;
    longint limit;
    limit = cycle + 4000;
    do begin
      reg_read(REG_CMD_DONE, done);
    end while (done !== command_word() && cycle < limit);
    check(done === command_word(), $sformatf("%s: CMD_DONE is %h, not %h", what, done, command_word()));
    if (done === command_word() && trigger_cleared()) begin
      check(trig_pulse === 1'b0, $sformatf("%s: trig_pulse high after the ack", what));
    end
    expect_register(REG_CMD, command_word(), what);
  endtask

  task automatic read_status(output logic [15:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic read_spectra(output int count);
    logic [15:0] data;
    reg_read(REG_SPECTRA, data);
    count = int'(data);
  endtask

  task automatic wait_status_bit(input int position, input logic value, input longint timeout_cycles, input string what);
    logic [15:0] status;
    longint limit;
    limit = cycle + timeout_cycles;
    do begin
      read_status(status);
    end while (status[position] !== value && cycle < limit);
    check(status[position] === value, $sformatf("%s: STATUS bit %0d is not %b within %0d cycles", what, position, value, timeout_cycles));
  endtask

  // Poll SPECTRA until it reaches target, noting the cycle at which each new value was first seen.
  longint spectra_seen [int];

  task automatic wait_spectra(input int target, input longint timeout_cycles, input string what, output int count);
    longint limit;
    limit = cycle + timeout_cycles;
    do begin
      read_spectra(count);
      if (!spectra_seen.exists(count)) spectra_seen[count] = cycle;
    end while (count < target && cycle < limit);
    check(count >= target, $sformatf("%s: SPECTRA is %0d, not %0d, after %0d cycles", what, count, target, timeout_cycles));
  endtask

  // EXPECTED HISTOGRAM
  int expected [0:CELLS-1];

  function automatic void expect_clear();
    for (int i = 0; i < CELLS; i++) expected[i] = 0;
  endfunction

  function automatic void expect_add(input int number, input int times);
    for (int i = 0; i < CELLS; i++) expected[i] += times * int'(snapshot_byte(number, i));
  endfunction

  function automatic int seen_byte(input int place);
    return int'(seen[place / 4][8 * (place % 4) +: 8]);
  endfunction

  function automatic void compare_snapshot(input string what);
    int mismatches;
    int want;
    mismatches = 0;
    for (int i = 0; i < CELLS; i++) begin
      want = expected[i] > 255 ? 255 : expected[i];
      if (seen_byte(i) != want) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: word %0d (row %0d, bin %0d) reads %0d, expected %0d", what, i / 4, i / 512,
                         4 * ((i / 4) % 128) + i % 4, seen_byte(i), want));
        end
      end
    end
    // +dump lists every count that differs
    if (mismatches > 0 && $test$plusargs("dump")) begin
      for (int i = 0; i < CELLS; i++) begin
        want = expected[i] > 255 ? 255 : expected[i];
        if (seen_byte(i) != want) begin
          $display("row %0d bin %0d reads %0d, expected %0d", i / 512, 4 * ((i / 4) % 128) + i % 4, seen_byte(i), want);
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d of %0d counts differ", what, mismatches, CELLS));
    else $display("%s: snapshot matches the model", what);
  endfunction

  // RESETS
  // Each reset is held for exactly the minimum length. A reset ends on the second edge of its clock
  // after the release, so the access that follows it lands on the third.
  // The status image still shows the state before a reset for up to 16 ring_clk cycles.
  task automatic settle();
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic core_reset(input bit access);
    rst_n = 1'b0;
    #1;
    check(rd_valid === 1'b0 && rd_last === 1'b0 && trig_pulse === 1'b0, "rd_valid, rd_last or trig_pulse stays high in the core reset");
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    seen_words = 0;
    if (access) begin
      @(posedge clk);
      #1;
      force_sample = 1'b1;
    end
  endtask

  // access 1 sends a write whose first byte lands on the second edge, which must not act;
  // access 2 sends one whose first byte lands on the third edge, which must.
  // Frames queued by other processes are dropped at the release, so that the access leaves on its edge.
  function automatic void drop_queue();
    ring_resets++;
    ring_queue.delete();
    ring_queue_tag.delete();
  endfunction

  task automatic ring_reset(input int access, input logic [6:0] address, input logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    drop_queue();
    #(RESET_NS);
    ring_rst_n = 1'b1;
    drop_queue();
    if (access == 1) void'(push_frame(NODE, {1'b0, address}, data));
    @(posedge ring_clk);
    #1;
    if (access == 2) begin
      drop_queue();
      void'(push_frame(NODE, {1'b0, address}, data));
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // The first status image after a ring reset is captured on the fifth edge after the release, behind
  // the request's two synchronizer flops. A read whose byte 1 lands on that edge must still see the
  // reset copy, so the frame's first byte is sent on the fourth.
  task automatic ring_reset_probe(output logic [15:0] status);
    int tag;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    drop_queue();
    #(RESET_NS);
    ring_rst_n = 1'b1;
    drop_queue();
    repeat (2) @(posedge ring_clk);
    #1;
    drop_queue();
    tag = push_frame(NODE, {1'b1, REG_STATUS}, 16'($urandom));
    while (!ring_result.exists(tag)) @(posedge ring_clk);
    status = ring_lost[tag] ? 16'hxxxx : ring_result[tag];
    ring_result.delete(tag);
    ring_lost.delete(tag);
  endtask

  task automatic both_resets(input bit access);
    @(posedge ring_clk);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    drop_queue();
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    drop_queue();
    seen_words = 0;
    fork
      if (access) begin
        @(posedge clk);
        #1;
        force_sample = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #1;
        if (access) begin
          drop_queue();
          void'(push_frame(NODE, {1'b0, REG_SWEEP}, 16'h0000));
        end
        repeat (2) @(posedge ring_clk);
      end
    join
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // SET-UP
  task automatic expect_reset_image(input string what);
    expect_register(REG_ID, ID_VALUE, what);
    for (int address = 1; address < 'h20; address++) begin
      if (address != REG_STATUS && address != REG_SPECTRA && address != REG_DROPPED && address != REG_CMD_DONE) begin
        expect_register(7'(address), 16'h0000, what);
      end
    end
    expect_register(7'h7F, 16'h0000, what);
  endtask

  // The trig_ tests share the reset_core case, whose list 1 arms mask 1 on bin 130 of every spectrum.
  function automatic string case_name();
    return test.substr(0, 4) == "trig_" ? "reset_core" : test;
  endfunction

  task automatic start_case(input bit check_reset_values, input longint samples_after);
    load_case(case_name());
    base_kind = fact(F_BASE);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1'b1;
    #(RESET_NS + 40.0);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    if (check_reset_values) expect_reset_image("reset values");
    write_list(0);
    check_list(0, "configuration");
    if (samples_after > 0) begin
      rst_n = 1'b1;
      wait_cycles(samples_after);
      start_stream();
    end else begin
      // two samples on the edges before the reset ends, which must be ignored, then frame 0 from the third
      @(posedge clk);
      #1;
      junk_left = 2;
      start_stream();
      @(posedge clk);
      #1;
      rst_n = 1'b1;
    end
  endtask

  // BOUNDS WHERE DECAY TIMING IS FREE
  // A lane that every spectrum hits decays together with its word, so such lanes of one word are equal.
  function automatic void check_bounds(input int number, input int spectra, input string what);
    int hit;
    int bad;
    int first;
    bad = 0;
    for (int word = 0; word < WORDS; word++) begin
      first = -1;
      for (int lane = 0; lane < 4; lane++) begin
        hit = int'(snapshot_byte(number, 4 * word + lane));
        if (hit == 0 && seen_byte(4 * word + lane) != 0) begin
          bad++;
          if (bad <= 8) fail($sformatf("%s: word %0d lane %0d is never hit but reads %0d", what, word, lane, seen_byte(4 * word + lane)));
        end
        if (hit != 0) begin
          if (seen_byte(4 * word + lane) > spectra) begin
            bad++;
            if (bad <= 8) fail($sformatf("%s: word %0d lane %0d reads %0d after %0d spectra", what, word, lane,
                                         seen_byte(4 * word + lane), spectra));
          end
          if (word % 128 == 0 && lane == 0) begin
            // bin 0 is the last update of a spectrum, so a decay can fall between it and bins 1 to 3
          end else if (first < 0) first = seen_byte(4 * word + lane);
          else if (first != seen_byte(4 * word + lane)) begin
            bad++;
            if (bad <= 8) fail($sformatf("%s: lanes of word %0d that share every update read %0d and %0d", what, word,
                                         first, seen_byte(4 * word + lane)));
          end
        end
      end
    end
    if (bad == 0) $display("%s: snapshot within the bounds of %0d spectra", what, spectra);
  endfunction

  // TESTS
  longint latency = 0;                  // cycles from the first sample of block g to update 0 of frame g

  function automatic int at_last(input int index);
    return index == SPECTRUM - 1 ? 1 : 0;
  endfunction

  task automatic expect_frozen_status(input logic [3:0] source, input string what);
    logic [15:0] status;
    read_status(status);
    check(status[ST_FROZEN] === 1'b1, $sformatf("%s: STATUS %h does not show frozen", what, status));
    check(status[7:4] === source, $sformatf("%s: trigger source %b, not %b", what, status[7:4], source));
  endtask

  task automatic readout_now(input int number, input string what, output int count);
    command(CMD_READOUT);
    wait_snapshot(number, 3 * WORDS, what);
    read_spectra(count);
  endtask

  // WORKLOAD
  // Frames whose last sample had been sent by a cycle. Frame g is blocks g and g+1.
  function automatic int frames_fed(input longint at);
    int blocks;
    blocks = 0;
    while (block_end.exists(blocks) && block_end[blocks] <= at) blocks++;
    return blocks > 0 ? blocks - 1 : 0;
  endfunction

  // A read of SPECTRA lags the count by at most one status transfer and one read, far less than a
  // frame, so the frames fed between the first reads of two values must equal the spectra counted
  // between them. The rate is the span over which those frames entered, divided by that count.
  task automatic report_rate(input int first, input int last);
    int fed_first;
    int fed_last;
    int counted;
    longint span;
    if (!spectra_seen.exists(first) || !spectra_seen.exists(last)) begin
      fail($sformatf("workload: SPECTRA was never read as %0d", spectra_seen.exists(first) ? last : first));
      return;
    end
    fed_first = frames_fed(spectra_seen[first]);
    fed_last = frames_fed(spectra_seen[last]);
    counted = last - first;
    check(fed_last - fed_first == counted, $sformatf("workload: %0d spectra counted while %0d frames entered", counted,
                                                     fed_last - fed_first));
    span = block_end[fed_last] - block_end[fed_first];
    $display("spectrum rate: frames %0d to %0d entered in %0d cycles, %0d spectra counted", fed_first, fed_last - 1, span,
             counted);
    $display("FIGURE spectrum_cycles %0.4f", real'(span) / real'(counted));
  endtask

  task automatic run_workload();
    int count;
    int first;
    int last;
    logic [15:0] status;
    start_case(1'b0, 100);
    wait_spectra(3, 6000, "workload start", count);
    first = count + 1;
    last = first + 80;
    wait_spectra(last, 84 * SPECTRUM, "workload", count);
    report_rate(first, last);
    check(triggers == 0, "workload: a mask fired");
    read_status(status);
    check(status[ST_OVERRUN] === 1'b0, "workload: overrun with a regular strobe");
    readout_now(1, "workload readout", count);
    check_bounds(0, count, "workload");
    wait_commands_done("workload");
    expect_register(REG_DROPPED, 16'd0, "workload");
  endtask

  // FIRST FRAME
  task automatic run_first_frame();
    int count;
    logic [15:0] status;
    start_case(1'b1, 0);
    wait_trigger(1, 6000, "frame 0");
    wait_snapshot(1, 3 * WORDS, "frame 0 readout");
    expect_clear();
    expect_add(1, 1);
    compare_snapshot("frame 0");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "frame 0");
    expect_register(REG_SPECTRA, 16'd1, "frame 0 counted");
    command(CMD_ACK);
    wait_commands_done("ack");
    read_status(status);
    check(status[7:4] === 4'd0 && status[ST_FROZEN] === 1'b1, "ack: trigger source not cleared, or frozen lost");
    command(CMD_REARM);
    wait_commands_done("rearm");
    wait_spectra(5, 4000, "live after rearm", count);
    readout_now(2, "readout while live", count);
    expect_add(0, count - 1);
    compare_snapshot("frame 0 and later spectra");
    check(triggers == 1, "a base spectrum fired the bin 0 mask");
  endtask

  // MASK EDGES
  task automatic check_top_row(input int step);
    int filled;
    filled = 0;
    for (int place = 47 * 512; place < CELLS; place++) begin
      if (seen_byte(place) != 0) filled++;
    end
    check(filled > 0, $sformatf("mask step %0d: row 47 is empty", step));
    expect_register(REG_REF, 16'(fact(F_TOP_REF)), $sformatf("mask step %0d", step));
    $display("mask step %0d: REF %0d fills %0d cells of row 47", step, $signed(12'(fact(F_TOP_REF))), filled);
  endtask

  task automatic run_mask_edges();
    int count;
    int steps;
    start_case(1'b0, 100);
    steps = fact(F_STEPS);
    for (int step = 0; step < steps - 1; step++) begin
      wait_trigger(step + 1, 6000, $sformatf("mask step %0d", step));
      wait_snapshot(step + 1, 3 * WORDS, $sformatf("mask step %0d readout", step));
      expect_clear();
      expect_add(step + 1, 1);
      compare_snapshot($sformatf("mask step %0d", step));
      expect_frozen_status(4'(fact(F_STEP_MASKS + step)), $sformatf("mask step %0d", step));
      expect_register(REG_SPECTRA, 16'(fact(F_STEP_SPECTRA + step)), $sformatf("mask step %0d", step));
      if (step == fact(F_TOP_STEP)) check_top_row(step);
      command(CMD_ACK);
      write_list(step + 1);
      command(CMD_REARM);
      wait_commands_done($sformatf("mask step %0d", step + 1));
    end
    count = fact(F_STEP_SPECTRA + steps - 2);
    wait_spectra(count + 4, 4000, "masks off", count);
    check(triggers == steps - 1, "a disabled mask or an empty range fired");
    readout_now(steps, "masks off readout", count);
    expect_clear();
    expect_add(steps - 1, 1);
    expect_add(0, count - fact(F_STEP_SPECTRA + steps - 2));
    compare_snapshot("masks off");
  endtask

  // SATURATION AND DECAY
  function automatic bit on_chain(input int value, input int shift);
    int count;
    count = 255;
    forever begin
      if (count == value) return 1'b1;
      if (count == 0) return 1'b0;
      count = count - ((count + (1 << shift) - 1) >> shift);
    end
  endfunction

  // Cells that the first reference hits and the second does not must decay along the chain from 255.
  function automatic void check_decay(input int phase, input int spectra, input string what);
    int bad;
    int old_hit;
    int new_hit;
    int value;
    int first [4];
    bad = 0;
    for (int word = 0; word < WORDS; word++) begin
      for (int class_index = 0; class_index < 4; class_index++) first[class_index] = -1;
      for (int lane = 0; lane < 4; lane++) begin
        old_hit = int'(snapshot_byte(0, 4 * word + lane) != 0);
        new_hit = int'(snapshot_byte(1, 4 * word + lane) != 0);
        value = seen_byte(4 * word + lane);
        if (!old_hit && !new_hit && value != 0) begin
          bad++;
          if (bad <= 8) fail($sformatf("%s: word %0d lane %0d is never hit but reads %0d", what, word, lane, value));
        end
        if (old_hit && !new_hit) begin
          if (phase == 2 && (!on_chain(value, fact(F_DECAY)) || value == 255) || phase == 3 && value != 0) begin
            bad++;
            if (bad <= 8) fail($sformatf("%s: word %0d lane %0d decays from 255 to %0d", what, word, lane, value));
          end
        end
        if (!old_hit && new_hit && value > spectra) begin
          bad++;
          if (bad <= 8) fail($sformatf("%s: word %0d lane %0d reads %0d after %0d spectra", what, word, lane, value, spectra));
        end
        if ((old_hit || new_hit) && !(word % 128 == 0 && lane == 0)) begin
          if (first[2 * old_hit + new_hit] < 0) first[2 * old_hit + new_hit] = value;
          else if (first[2 * old_hit + new_hit] != value) begin
            bad++;
            if (bad <= 8) fail($sformatf("%s: lanes of word %0d with the same updates read %0d and %0d", what, word,
                                         first[2 * old_hit + new_hit], value));
          end
        end
      end
    end
    if (bad == 0) $display("%s: decay within bounds", what);
  endfunction

  task automatic run_saturate_decay();
    int count;
    int saturated;
    int decayed;
    start_case(1'b0, 100);
    do begin
      wait_cycles(4000);
      read_spectra(count);
    end while (count < fact(F_SPECTRA_NEEDED) && cycle < 300 * SPECTRUM);
    check(count >= fact(F_SPECTRA_NEEDED), "saturation: too few spectra");
    readout_now(1, "saturation readout", saturated);
    expect_clear();
    expect_add(0, saturated);
    compare_snapshot("saturated at 255");
    write_list(1);
    command(CMD_REARM);
    wait_commands_done("decay by 2^-3");
    // The sweeper needs more than 6144 words' time for a pass, so each phase runs for 50 spectra or more.
    wait_spectra(saturated + 50, 60 * SPECTRUM, "decay by 2^-3", count);
    readout_now(2, "decay readout", decayed);
    check_decay(2, decayed - saturated, "decay by 2^-3");
    write_list(2);
    command(CMD_REARM);
    wait_commands_done("decay to zero");
    wait_spectra(decayed + 100, 110 * SPECTRUM, "decay to zero", count);
    readout_now(3, "zero readout", count);
    check_decay(3, count - decayed, "decay to zero");
  endtask

  // SAME WORD
  task automatic run_same_word();
    int count;
    int rearmed;
    int fixed;
    int slow;
    // The irregular strobe leaves gaps in the update stream, which stretch the spacings up to 4 and beyond.
    strobe_mode = STROBE_INSIDE;
    start_case(1'b0, 100);
    fixed = fact(F_FIXED_FRAMES);
    wait_spectra(fixed + 6, (fixed + 16) * SPECTRUM, "same word", count);
    readout_now(1, "spacings readout", count);
    expect_clear();
    expect_add(0, 1);
    expect_add(1, count - fixed);
    compare_snapshot("update spacings 1 to 3");

    // flat spectrum with the sweeper on every cycle
    base_kind = fact(F_ALT_BLOCK);
    command(CMD_CLEAR);
    wait_status_bit(ST_CLEARING, 1'b1, 3000, "clear while frozen");
    wait_status_bit(ST_CLEARING, 1'b0, 3000, "clear while frozen");
    write_list(1);
    wait_cycles(8 * SPECTRUM);
    command(CMD_REARM);
    wait_commands_done("sweeper");
    read_spectra(rearmed);
    wait_spectra(rearmed + 30, 50 * SPECTRUM, "sweeper", count);
    readout_now(2, "sweeper readout", count);
    check_bounds(2, count - rearmed, "sweeper with updates");
    slow = 0;
    for (int place = 0; place < CELLS; place++) begin
      if (snapshot_byte(2, place) != 0 && seen_byte(place) >= count - rearmed) slow++;
    end
    check(slow == 0, $sformatf("sweeper: %0d counts never decayed in %0d spectra", slow, count - rearmed));
  endtask

  // CLEAR IN MID-TRAFFIC
  function automatic longint done_latency();
    longint best;
    best = 64'h7FFFFFFF;
    foreach (spectra_seen[value]) begin
      if (value >= 1 && spectra_seen.exists(value - 1) && block_start.exists(value - 1)) begin
        if (spectra_seen[value] - block_start[value - 1] < best) best = spectra_seen[value] - block_start[value - 1];
      end
    end
    return best;
  endfunction

  task automatic run_clear_mid();
    int count;
    int cleared_at;
    int rearmed;
    int frame;
    int bait;
    int crossing;
    int full;
    logic [15:0] dropped;
    logic [15:0] status;
    longint issue;
    longint finish_latency;
    longint limit;
    start_case(1'b0, 100);
    wait_spectra(5, 8000, "clear_mid start", count);
    finish_latency = done_latency();
    check(finish_latency < 8000, "clear_mid: no spectrum edge seen");

    // a clear whose dropped spectra hold the only crossings of mask 0
    frame = block_now;
    do begin
      frame++;
      issue = start_of(frame) + finish_latency - SPECTRUM + 60;
    end while (issue < cycle + 50 || frame + 3 <= block_now + 1);
    bait = frame + 3;
    plan_block(bait, fact(F_BAIT));
    wait_until(issue);
    command(CMD_CLEAR);
    wait_status_bit(ST_CLEARING, 1'b1, 3000, "clear start");
    read_spectra(cleared_at);
    wait_status_bit(ST_CLEARING, 1'b0, 3000, "clear end");
    wait_cycles(2 * SPECTRUM);
    reg_read(REG_DROPPED, dropped);
    check(dropped === 16'd3, $sformatf("clear: DROPPED is %0d, not 3", dropped));
    check(triggers == 0, "clear: mask 0 fired on a dropped spectrum");

    // the histogram after the clear, frozen by the next crossing
    bait = block_now + 2;
    plan_block(bait, fact(F_BAIT));
    crossing = bait + fact(F_CROSS_OFFSET);
    wait_trigger(1, 6000, "crossing after the clear");
    latency = trigger_cycle - start_of(crossing) - fact(F_CROSS_INDEX);
    wait_snapshot(1, 3 * WORDS, "readout after the clear");
    read_spectra(count);
    reg_read(REG_DROPPED, dropped);
    check(count + int'(dropped) == crossing + at_last(fact(F_CROSS_INDEX)),
          $sformatf("clear: %0d spectra and %0d dropped before frame %0d", count, dropped, crossing));
    full = fact(F_BAIT_FULL) + at_last(fact(F_CROSS_INDEX));
    expect_clear();
    expect_add(0, count - cleared_at - full);
    expect_add(1, 1);
    compare_snapshot("clear in mid-traffic");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "crossing after the clear");

    // a crossing between a clear command and the boundary where it would start
    command(CMD_ACK);
    command(CMD_REARM);
    wait_commands_done("rearm");
    read_spectra(rearmed);
    bait = block_now + 3;
    plan_block(bait, fact(F_BAIT2));
    crossing = bait + fact(F_CROSS2_OFFSET);
    issue = start_of(crossing) + latency + 60;
    check(issue > cycle + 20, "clear_mid: the DC bait is planned too late");
    wait_until(issue);
    command(CMD_CLEAR);
    wait_trigger(2, 4000, "crossing ahead of a clear");
    check(trigger_cycle - start_of(crossing) - latency - fact(F_CROSS2_INDEX) inside {[-4 : 4]},
          $sformatf("the DC crossing came %0d cycles after the start of frame %0d", trigger_cycle - start_of(crossing), crossing));
    limit = cycle + 3 * WORDS;
    while (snapshots_done < 2 && cycle < limit) begin
      read_status(status);
      if (snapshots_done < 2) check(status[ST_CLEARING] === 1'b0, "the held clear started before the rd_last word");
    end
    wait_snapshot(2, 3 * WORDS, "readout ahead of a clear");
    read_spectra(count);
    full = fact(F_BAIT2_FULL) + at_last(fact(F_CROSS2_INDEX));
    expect_add(0, count - rearmed - full);
    expect_add(2, 1);
    compare_snapshot("crossing ahead of a clear");
    expect_frozen_status(4'(fact(F_CROSS2_MASKS)), "crossing ahead of a clear");

    // the held clear runs after the readout and leaves the histogram frozen
    wait_status_bit(ST_CLEARING, 1'b1, 3000, "held clear");
    wait_status_bit(ST_CLEARING, 1'b0, 3000, "held clear");
    expect_frozen_status(4'(fact(F_CROSS2_MASKS)), "after the held clear");
    expect_register(REG_SPECTRA, 16'(count), "after the held clear");
    command(CMD_REARM);
    wait_commands_done("rearm after the held clear");
    read_spectra(rearmed);
    wait_spectra(rearmed + 3, 4000, "live after the held clear", count);
    readout_now(3, "readout after the held clear", count);
    expect_clear();
    expect_add(0, count - rearmed);
    compare_snapshot("after the held clear");
    check(triggers == 2, $sformatf("clear_mid: %0d triggers, not 2", triggers));
  endtask

  // STALLS AND REARM
  task automatic run_stalls_rearm();
    int count;
    int frozen_at;
    int bait;
    int crossing;
    int full;
    logic [15:0] status;
    longint quiet_until;
    start_case(1'b0, 100);
    full = fact(F_BAIT_FULL) + at_last(fact(F_CROSS_INDEX));
    wait_spectra(1, 6000, "stalls start", count);
    bait = block_now + 2;
    plan_block(bait, fact(F_BAIT));
    crossing = bait + fact(F_CROSS_OFFSET);
    ready_mode = READY_MANUAL;
    ready_manual = 1'b1;
    hold_last = 1'b1;
    wait_trigger(1, 6000, "first crossing");
    latency = trigger_cycle - start_of(crossing) - fact(F_CROSS_INDEX);
    expect_trigger(1, "stalls_rearm: trig_pulse held from the first crossing");

    // stall, rearm, and send the bait again while the readout is held
    while (seen_words < 100) @(posedge clk);
    ready_manual = 1'b0;
    read_spectra(frozen_at);
    command(CMD_REARM);
    bait = block_now + 2;
    plan_block(bait, fact(F_BAIT));
    quiet_until = start_of(bait) + latency + SPECTRUM + 600;
    wait_cycles(1500);
    ready_mode = READY_RANDOM;
    while (seen_words < 3000) @(posedge clk);
    ready_mode = READY_MANUAL;
    wait_cycles(2000);
    ready_manual = 1'b1;
    while (seen_words < WORDS - 1) @(posedge clk);
    while (cycle < quiet_until) begin
      read_status(status);
      check(status[ST_FROZEN] === 1'b1 && status[ST_BUSY] === 1'b1, "held readout: STATUS does not show frozen and busy");
      expect_register(REG_SPECTRA, 16'(frozen_at), "held readout");
    end
    check(triggers == 1, "a crossing during the readout fired");
    check(rd_valid === 1'b1 && rd_last === 1'b1, "the rd_last word is not waiting");
    hold_last = 1'b0;
    wait_snapshot(1, 100, "held readout");
    check(last_flags == 1, "more than one rd_last");
    expect_clear();
    expect_add(0, frozen_at - full);
    expect_add(1, 1);
    compare_snapshot("readout with stalls");

    // no replay, and live again after the last word
    wait_cycles(1500);
    check(seen_words == 0 && snapshots_done == 1, "words after the rd_last word");
    wait_spectra(frozen_at + 2, 4000, "live after the readout", count);
    ready_mode = READY_ALWAYS;
    bait = block_now + 2;
    plan_block(bait, fact(F_BAIT));
    wait_snapshot(2, 6000 + 3 * WORDS, "second readout");
    read_spectra(count);
    expect_add(0, count - frozen_at - full);
    expect_add(1, 1);
    compare_snapshot("second readout");
    check(triggers == 1 && last_flags == 2, "stalls_rearm: trigger or rd_last count");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "crossing after the rearm");

    // trig_pulse has been high since the first crossing, and the ack lowers it
    expect_trigger(-1, "");
    command(CMD_ACK);
    wait_commands_done("ack after the second crossing");
    check(trig_pulse === 1'b0 && trigger_falls == 1, "stalls_rearm: trig_pulse not lowered by the ack");
    expect_frozen_status(4'd0, "ack after the second crossing");
  endtask

  // TRIGGER HOLD
  // Live on the base spectrum, then mask 1 armed, so that the histogram freezes on bin 130.
  task automatic first_trigger(input string what);
    int count;
    start_case(1'b0, 100);
    wait_spectra(2, 6000, {what, ", start"}, count);
    write_list(1);
    wait_trigger(triggers + 1, 4000, what);
    expect_trigger(1, {what, ": trig_pulse held until an ack"});
    wait_snapshot(snapshots_done + 1, 3 * WORDS, what);
    read_spectra(count);
    expect_clear();
    expect_add(0, count);
    expect_add(1, 1);
    compare_snapshot(what);
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), what);
  endtask

  task automatic wait_fall(input int falls, input string what);
    longint limit;
    limit = cycle + 400;
    while (trigger_falls == falls && cycle < limit) @(posedge clk);
    check(trigger_falls == falls + 1, $sformatf("%s: trig_pulse did not fall", what));
    $display("%s: trig_pulse fell %0.1f ns after the ack's byte 3", what, $realtime - clk_period - ack_time);
  endtask

  // The ack must lower trig_pulse within 16 ring_clk cycles and 2 clk cycles of its byte 3.
  task automatic ack_trigger(input string what);
    int falls;
    falls = trigger_falls;
    expect_trigger(-1, "");
    command(CMD_ACK);
    wait_fall(falls, what);
    expect_trigger(0, {what, ": trig_pulse low after the ack"});
    wait_commands_done(what);
    expect_frozen_status(4'd0, what);
  endtask

  task automatic run_trig_ack();
    first_trigger("trigger then ack");
    wait_cycles(2000);
    ack_trigger("trigger then ack");
    wait_cycles(2000);

    // after a rearm the next trigger rises again, and the next ack lowers it
    expect_trigger(-1, "");
    command(CMD_REARM);
    wait_trigger(2, 6000, "trigger after the rearm");
    expect_trigger(1, "trigger after the rearm: trig_pulse held until an ack");
    wait_snapshot(2, 3 * WORDS, "trigger after the rearm");
    wait_cycles(500);
    ack_trigger("second ack");
    wait_cycles(500);
    check(triggers == 2 && trigger_falls == 2, $sformatf("trig_ack: %0d rises and %0d falls, not 2 and 2", triggers, trigger_falls));
  endtask

  task automatic run_trig_ack_idle();
    int count;
    start_case(1'b0, 100);
    wait_spectra(2, 6000, "ack with no trigger, start", count);
    expect_trigger(0, "ack with no trigger");
    command(CMD_ACK);
    wait_commands_done("ack with no trigger");
    wait_cycles(1000);

    // an ack ahead of the mask's arming is not kept for the trigger that follows
    command(CMD_ACK);
    expect_trigger(-1, "");
    write_list(1);
    wait_trigger(1, 4000, "trigger after an ack");
    expect_trigger(1, "trigger after an ack: trig_pulse held until the next ack");
    wait_snapshot(1, 3 * WORDS, "trigger after an ack");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "trigger after an ack");
    wait_cycles(1000);
    ack_trigger("ack of the trigger");

    // a second ack finds trig_pulse low and leaves it so
    command(CMD_ACK);
    wait_commands_done("second ack");
    wait_cycles(1000);
    check(triggers == 1 && trigger_falls == 1, $sformatf("trig_ack_idle: %0d rises and %0d falls, not 1 and 1", triggers, trigger_falls));
  endtask

  // Mask 2 takes over mask 1's range for the second crossing, so that STATUS shows both sources.
  task automatic run_trig_rearm();
    int base;
    logic [6:0] address;
    logic [15:0] value;
    logic [15:0] mask1 [4];
    first_trigger("first trigger");
    base = REG_LISTS + REG_LIST_WORDS;
    for (int i = 0; i < REG_LIST_WORDS && case_mem[base + i] != END; i++) begin
      address = case_mem[base + i][22:16];
      value = case_mem[base + i][15:0];
      if (address inside {[7'h14 : 7'h17]}) mask1[address - 7'h14] = value;
    end
    reg_write(7'h17, mask1[3] & 16'h7FFF);
    for (int i = 0; i < 4; i++) reg_write(7'(7'h18 + i), mask1[i]);
    command(CMD_REARM);
    wait_snapshot(2, 6000 + 3 * WORDS, "second crossing while trig_pulse is high");
    expect_add(1, 1);
    compare_snapshot("second crossing while trig_pulse is high");
    check(triggers == 1 && trigger_falls == 0 && trig_pulse === 1'b1,
          $sformatf("second crossing: %0d rises, %0d falls, trig_pulse %b", triggers, trigger_falls, trig_pulse));
    expect_frozen_status(4'(fact(F_CROSS_MASKS)) | 4'b0100, "second crossing while trig_pulse is high");
    wait_cycles(500);
    ack_trigger("ack of both crossings");
    wait_cycles(500);
    check(triggers == 1 && trigger_falls == 1, $sformatf("trig_rearm: %0d rises and %0d falls, not 1 and 1", triggers, trigger_falls));
  endtask

  task automatic run_trig_core_reset();
    int fired;
    first_trigger("before a core reset");
    wait_cycles(1000);
    expect_trigger(-1, "");
    fired = triggers;
    core_reset(1'b1);
    wait_cycles(2);
    expect_trigger(0, "after a core reset: trig_pulse low until a mask fires");
    wait_cycles(1000);
    expect_trigger(-1, "");
    wait_trigger(fired + 1, 6000, "frame 0 after the core reset");
    expect_trigger(1, "frame 0 after the core reset: trig_pulse held until an ack");
    wait_snapshot(snapshots_done + 1, 3 * WORDS, "frame 0 after the core reset");
    expect_clear();
    expect_add(1, 1);
    compare_snapshot("frame 0 after the core reset");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "frame 0 after the core reset");
    ack_trigger("ack after the core reset");
    check(triggers == fired + 1 && trigger_falls == 1, $sformatf("trig_core_reset: %0d rises and %0d falls", triggers, trigger_falls));
  endtask

  task automatic run_trig_ring_reset();
    first_trigger("before a ring reset");
    wait_cycles(1000);
    ring_reset(0, REG_ID, 16'h0000);
    commands = '{0, 0, 0, 0, 0};
    settle();
    wait_commands_done("after the ring reset");
    expect_register(REG_CMD, 16'h0000, "after the ring reset");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "after the ring reset");
    wait_cycles(2000);
    ack_trigger("ack after the ring reset");
    check(triggers == 1 && trigger_falls == 1, $sformatf("trig_ring_reset: %0d rises and %0d falls, not 1 and 1", triggers, trigger_falls));
  endtask

  task automatic run_trig_reset_access();
    int falls;
    int fired;
    logic [15:0] status;
    first_trigger("before the ring resets");

    // an ack whose first byte lands on the second edge after a ring reset is not acted on
    ring_reset(1, REG_CMD, 16'(1 << CMD_ACK));
    commands = '{0, 0, 0, 0, 0};
    settle();
    wait_commands_done("ack on the second edge after a ring reset");
    wait_cycles(500);

    // a read whose first byte lands on the first edge that acts sees the reset copy of STATUS
    ring_reset_probe(status);
    check(status === 16'h0000, $sformatf("STATUS reads %h before the first status image", status));
    settle();
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "status image after the ring resets");

    // an ack whose first byte lands on that edge is carried out
    expect_trigger(-1, "");
    falls = trigger_falls;
    ring_reset(2, REG_CMD, 16'(1 << CMD_ACK));
    commands = '{0, 0, 0, 0, 1};
    wait_fall(falls, "ack on the first edge after a ring reset");
    expect_trigger(0, "ack on the first edge after a ring reset: trig_pulse low");
    wait_commands_done("ack on the first edge after a ring reset");
    expect_frozen_status(4'd0, "ack on the first edge after a ring reset");

    // the ring image again, and a trigger to cut with a core reset
    expect_trigger(-1, "");
    write_list(0);
    write_list(1);
    command(CMD_REARM);
    wait_trigger(2, 6000, "trigger after the rearm");
    expect_trigger(1, "trigger after the rearm: trig_pulse held");
    wait_cycles(1000);

    // an ack whose first byte lands on the first ring_clk edge after the core reset ends
    expect_trigger(-1, "");
    fired = triggers;
    @(posedge ring_clk);
    #1;
    rst_n = 1'b0;
    #1;
    check(trig_pulse === 1'b0, "trig_pulse stays high in the core reset");
    #(RESET_NS);
    @(posedge ring_clk);
    #1;
    command(CMD_ACK);
    @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    seen_words = 0;
    wait_cycles(2);
    expect_trigger(0, "after the core reset: trig_pulse low until a mask fires");
    wait_commands_done("ack on the first edge after a core reset");
    wait_cycles(600);
    expect_trigger(-1, "");
    wait_trigger(fired + 1, 6000, "frame 0 after the core reset");
    expect_trigger(1, "frame 0 after the core reset: trig_pulse held until an ack");
    wait_snapshot(snapshots_done + 1, 3 * WORDS, "frame 0 after the core reset");
    expect_clear();
    expect_add(1, 1);
    compare_snapshot("frame 0 after the core reset");
    wait_cycles(1000);
    ack_trigger("final ack");
  endtask

  // STROBE WINDOW
  task automatic run_strobe_window();
    int count;
    int cleared_at;
    logic [15:0] status;
    strobe_mode = STROBE_INSIDE;
    start_case(1'b0, 100);
    strobe_mode = STROBE_INSIDE;
    wait_spectra(6, 12000, "irregular strobe", count);
    stream_on = 1'b0;
    wait_cycles(300);
    stream_on = 1'b1;
    wait_spectra(count + 6, 12000, "after a late gap", count);
    read_status(status);
    check(status[ST_OVERRUN] === 1'b0, "overrun with an irregular strobe inside the window");
    readout_now(1, "irregular strobe readout", count);
    expect_clear();
    expect_add(0, count);
    compare_snapshot("irregular strobe");

    // samples arriving 40 ahead of the regular pace
    command(CMD_REARM);
    wait_commands_done("rearm");
    strobe_mode = STROBE_REGULAR;
    wait_cycles(2000);
    burst_left = 80;
    strobe_mode = STROBE_BURST;
    wait_status_bit(ST_OVERRUN, 1'b1, 3000, "early burst");
    wait_cycles(6 * SPECTRUM);
    command(CMD_ACK);
    wait_commands_done("ack");
    read_status(status);
    check(status[ST_OVERRUN] === 1'b0, "ack does not clear the overrun flag");
    command(CMD_CLEAR);
    wait_status_bit(ST_CLEARING, 1'b1, 3000, "clear after the overrun");
    read_spectra(cleared_at);
    wait_status_bit(ST_CLEARING, 1'b0, 3000, "clear after the overrun");
    wait_spectra(cleared_at + 4, 4000, "after the overrun", count);
    readout_now(2, "readout after the overrun", count);
    expect_clear();
    expect_add(0, count - cleared_at);
    compare_snapshot("after the overrun");
    read_status(status);
    check(status[ST_OVERRUN] === 1'b0, "overrun set again with a regular strobe");
  endtask

  // BACK-TO-BACK RING FRAMES
  task automatic read_many(input logic [6:0] addresses [$], output logic [15:0] values [$]);
    int tags [$];
    values.delete();
    foreach (addresses[i]) tags.push_back(push_frame(NODE, {1'b1, addresses[i]}, 16'($urandom)));
    foreach (tags[i]) begin
      while (!ring_result.exists(tags[i])) @(posedge ring_clk);
      values.push_back(ring_result[tags[i]]);
      ring_result.delete(tags[i]);
    end
  endtask

  task automatic run_ring_b2b();
    int count;
    int next;
    logic [15:0] status;
    logic [6:0] addresses [$];
    logic [15:0] values [$];
    logic [15:0] wanted [$];
    load_case(test);
    base_kind = fact(F_BASE);
    started = 1'b1;
    #(RESET_NS + 40.0);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // writes with no idle byte, frames for another node between them
    addresses = '{REG_REF, REG_DECAY, REG_SWEEP, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17,
                  7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F,
                  REG_ID, REG_CMD_DONE, REG_STATUS, REG_SPECTRA, REG_DROPPED, 7'h09, 7'h0F, 7'h20, 7'h7F};
    wanted = '{16'h0FFF, 16'h0007, 16'hA5C3, 16'h01FF, 16'h0155, 16'h3F3F, 16'h83FF, 16'h0003, 16'h0100, 16'h2A15, 16'h02AA,
               16'h00AA, 16'h01AA, 16'h1505, 16'h8155, 16'h0000, 16'h0001, 16'h0001, 16'h0000,
               ID_VALUE, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    values = '{16'hFFFF, 16'hFFFF, 16'hA5C3, 16'hFFFF, 16'h0155, 16'hFFFF, 16'hFFFF, 16'h0003, 16'hFF00, 16'h2A15, 16'h7EAA,
               16'hFEAA, 16'h01AA, 16'h1505, 16'h8155, 16'h0000, 16'h0001, 16'h0001, 16'h7C00,
               16'h0000, 16'h7FFF, 16'hFFFF, 16'h1234, 16'h4321, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    foreach (addresses[i]) begin
      reg_write(addresses[i], values[i]);
      void'(push_frame(OTHER_NODE, {1'b0, addresses[i]}, ~values[i]));
      void'(push_frame(OTHER_NODE, {1'b1, addresses[i]}, values[i]));
    end
    read_many(addresses, values);
    foreach (addresses[i]) begin
      check(values[i] === wanted[i], $sformatf("back-to-back: register %h reads %h, not %h", addresses[i], values[i], wanted[i]));
    end

    // a read in the frame right after a write to the same register
    reg_write(REG_SWEEP, 16'h3C5A);
    expect_register(REG_SWEEP, 16'h3C5A, "read after write");

    // the real configuration, then traffic
    write_list(0);
    check_list(0, "configuration");
    rst_n = 1'b1;
    wait_cycles(100);
    start_stream();
    wait_spectra(3, 6000, "ring_b2b start", count);

    // two commands in consecutive frames
    command(CMD_READOUT);
    command(CMD_ACK);
    wait_snapshot(1, 3 * WORDS, "readout and ack");
    read_spectra(count);
    expect_clear();
    expect_add(0, count);
    compare_snapshot("readout and ack");
    wait_commands_done("readout and ack");

    // readout then rearm while frozen: the rearm waits for the rd_last word
    command(CMD_READOUT);
    command(CMD_REARM);
    wait_snapshot(2, 3 * WORDS, "readout then rearm");
    compare_snapshot("readout then rearm, frozen");
    wait_commands_done("readout then rearm");
    wait_spectra(count + 2, 4000, "live after readout then rearm", next);

    // a readout command during a readout is ignored
    command(CMD_FREEZE);
    command(CMD_FREEZE);
    wait_commands_done("two freezes");
    wait_status_bit(ST_FROZEN, 1'b1, 2000, "two freezes");
    read_spectra(count);
    wait_cycles(1500);
    expect_register(REG_SPECTRA, 16'(count), "frozen after two freezes");
    command(CMD_READOUT);
    while (seen_words < 200) @(posedge clk);
    command(CMD_READOUT);
    wait_snapshot(3, 3 * WORDS, "freeze then readout");
    expect_clear();
    expect_add(0, count);
    compare_snapshot("two freezes then readout");
    wait_cycles(3000);
    check(snapshots_done == 3 && seen_words == 0, "a readout command during a readout started another");
    wait_commands_done("readout during a readout");

    // readout then rearm while live: the rearm lands before or after the freeze, and either outcome stands
    command(CMD_REARM);
    wait_commands_done("rearm");
    wait_spectra(count + 2, 4000, "live again", next);
    command(CMD_READOUT);
    command(CMD_REARM);
    wait_snapshot(4, 3 * WORDS, "readout then rearm, live");
    read_spectra(count);
    expect_clear();
    expect_add(0, count);
    compare_snapshot("readout then rearm, live");
    wait_commands_done("readout then rearm, live");
    wait_cycles(3 * SPECTRUM);
    read_status(status);
    read_spectra(next);
    if (status[ST_FROZEN]) check(next == count, "frozen, yet SPECTRA moves");
    else check(next > count, "live, yet SPECTRA stands");
    $display("readout then rearm while live: the histogram is %s afterwards", status[ST_FROZEN] ? "frozen" : "live");
    check(triggers == 0, "ring_b2b: a mask fired");
  endtask

  // RESETS
  bit polling = 1'b0;

  // Ring traffic that goes on through a reset; the values read are not used.
  task automatic poll_ring();
    logic [15:0] data;
    while (polling) begin
      reg_read(REG_STATUS, data);
      reg_read(REG_CMD_DONE, data);
    end
  endtask

  task automatic run_reset_core();
    int count;
    int fired;
    int tag;
    longint words;
    logic [15:0] status;
    start_case(1'b0, 100);
    wait_spectra(3, 6000, "reset_core start", count);

    // while live
    wait_cycles($urandom_range(0, SPECTRUM - 1));
    core_reset(1'b1);
    settle();
    wait_commands_done("core reset while live");
    wait_spectra(3, 6000, "after a core reset while live", count);
    readout_now(1, "after a core reset while live", count);
    expect_clear();
    expect_add(0, count);
    compare_snapshot("after a core reset while live");

    // in a readout
    command(CMD_READOUT);
    while (seen_words < 1500) @(posedge clk);
    core_reset(1'b1);
    words = words_total;
    wait_cycles(3000);
    check(rd_valid === 1'b0, "rd_valid high after a core reset cut the readout");
    check(words_total == words && snapshots_done == 1, "the readout went on after a core reset");
    read_status(status);
    check(status[ST_FROZEN] === 1'b0 && status[ST_BUSY] === 1'b0,
          $sformatf("the readout command ran again after a core reset: STATUS %h", status));
    wait_commands_done("core reset in a readout");
    wait_spectra(3, 6000, "after a core reset in a readout", count);
    readout_now(2, "after a core reset in a readout", count);
    expect_clear();
    expect_add(0, count);
    compare_snapshot("after a core reset in a readout");

    // in a clear
    command(CMD_REARM);
    wait_commands_done("rearm");
    wait_spectra(count + 2, 4000, "live", count);
    command(CMD_CLEAR);
    wait_status_bit(ST_CLEARING, 1'b1, 3000, "clear");
    wait_cycles(300);
    core_reset(1'b1);
    settle();
    wait_commands_done("core reset in a clear");
    wait_spectra(3, 6000, "after a core reset in a clear", count);
    readout_now(3, "after a core reset in a clear", count);
    expect_clear();
    expect_add(0, count);
    compare_snapshot("after a core reset in a clear");

    // mask 1 fires on bin 130 of every spectrum from here on
    write_list(1);
    command(CMD_REARM);
    wait_trigger(1, 4000, "armed mask");
    wait_snapshot(4, 3 * WORDS, "armed mask");
    expect_add(1, 1);
    compare_snapshot("armed mask");

    // in every cycle of a configuration transfer, with the core's image checked now and then
    polling = 1'b1;
    fork
      poll_ring();
    join_none
    fired = triggers;
    for (int step = 0; step < 96; step++) begin
      wait_cycles(60 + step);
      if (step % 24 == 23) begin
        // a freeze that the core may not have handled yet is dropped by the reset
        tag = push_frame(NODE, {1'b0, REG_CMD}, 16'(1 << CMD_FREEZE));
        commands[CMD_FREEZE] = (commands[CMD_FREEZE] + 1) % 8;
        while (!ring_result.exists(tag)) @(posedge ring_clk);
        ring_result.delete(tag);
        repeat ($urandom_range(0, 12)) @(posedge ring_clk);
      end
      core_reset(1'b1);
      if (step % 24 == 23) begin
        wait_trigger(fired + 1, 4000, $sformatf("frame 0 after sweep reset %0d", step));
        fired = triggers;
        wait_snapshot(snapshots_done + 1, 3 * WORDS, "frame 0 readout");
        expect_clear();
        expect_add(1, 1);
        compare_snapshot($sformatf("frame 0 after sweep reset %0d", step));
        expect_register(REG_SPECTRA, 16'd0, "frame 0 not counted");
      end
      check(triggers == fired, $sformatf("a trigger in sweep step %0d", step));
    end
    polling = 1'b0;
    wait_commands_done("after the sweep");
    check_list(1, "ring image after the sweep");
  endtask

  task automatic run_reset_ring();
    int count;
    int cleared_at;
    int frozen_at;
    longint words;
    logic [15:0] status;
    logic [15:0] data;
    start_case(1'b0, 100);
    wait_spectra(3, 6000, "reset_ring start", count);

    // leave every command counter non-zero
    command(CMD_CLEAR);
    wait_status_bit(ST_CLEARING, 1'b1, 3000, "clear");
    read_spectra(cleared_at);
    wait_status_bit(ST_CLEARING, 1'b0, 3000, "clear");
    command(CMD_ACK);
    command(CMD_REARM);
    write_list(1);
    wait_trigger(1, 4000, "armed mask");
    while (seen_words < 200) @(posedge clk);
    command(CMD_READOUT);
    command(CMD_READOUT);
    command(CMD_FREEZE);
    wait_snapshot(1, 3 * WORDS, "armed mask readout");
    read_spectra(frozen_at);
    expect_clear();
    expect_add(0, frozen_at - cleared_at);
    expect_add(1, 1);
    compare_snapshot("armed mask");
    wait_commands_done("counters");
    reg_read(REG_CMD, data);
    check(data[2:0] != 0 && data[5:3] != 0 && data[8:6] != 0 && data[11:9] != 0 && data[14:12] != 0,
          "not every command counter is non-zero");

    // a ring reset with ring traffic, and no command may follow it
    words = words_total;
    polling = 1'b1;
    fork
      poll_ring();
    join_none
    wait_cycles($urandom_range(0, 100));
    ring_reset(1, REG_DECAY, 16'h0005);
    commands = '{0, 0, 0, 0, 0};
    polling = 1'b0;
    settle();
    expect_register(REG_ID, ID_VALUE, "after a ring reset");
    expect_register(REG_REF, 16'h0000, "after a ring reset");
    expect_register(REG_CMD, 16'h0000, "after a ring reset");
    expect_register(7'h17, 16'h0000, "after a ring reset");
    expect_register(REG_DECAY, 16'h0000, "a frame that starts before the ring reset ends");
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      check(status[ST_FROZEN] === 1'b1 && status[ST_CLEARING] === 1'b0 && status[7:4] === 4'(fact(F_CROSS_MASKS)),
            $sformatf("a command ran after a ring reset: STATUS %h", status));
      expect_register(REG_SPECTRA, 16'(frozen_at), "after a ring reset");
    end
    wait_commands_done("after a ring reset");
    check(words_total == words && triggers == 1, "a readout or trigger after a ring reset");

    // in every cycle of a configuration transfer, with a write on the first edge that must act or the one before
    for (int step = 0; step < 64; step++) begin
      command(CMD_FREEZE);
      wait_cycles(40 + step);
      ring_reset(step % 2 + 1, REG_REF, 16'(step + 1));
      commands = '{0, 0, 0, 0, 0};
      expect_register(REG_REF, step % 2 ? 16'(step + 1) : 16'h0000, $sformatf("ring reset %0d", step));
      expect_register(REG_CMD, 16'h0000, $sformatf("ring reset %0d", step));
      settle();
      read_status(status);
      check(status[ST_FROZEN] === 1'b1 && status[ST_CLEARING] === 1'b0 && status[7:4] === 4'(fact(F_CROSS_MASKS)),
            $sformatf("ring reset %0d: STATUS %h", step, status));
    end
    wait_commands_done("after the sweep");
    expect_register(REG_SPECTRA, 16'(frozen_at), "after the sweep");
    check(words_total == words && triggers == 1, "a readout or trigger in the sweep");

    // a command in the first frame taken after a ring reset, and the status copy until the first image
    for (int step = 0; step < 16; step++) begin
      wait_cycles(40 + 3 * step);
      if (step % 2 == 0) begin
        ring_reset(2, REG_CMD, 16'(1 << CMD_FREEZE));
        commands = '{1, 0, 0, 0, 0};
        wait_commands_done($sformatf("command right after ring reset %0d", step));
      end else begin
        ring_reset_probe(status);
        commands = '{0, 0, 0, 0, 0};
        check(status === 16'h0000, $sformatf("ring reset %0d: STATUS reads %h before the first status image", step, status));
      end
    end
    wait_commands_done("after the command sweep");
    read_status(status);
    check(status[ST_FROZEN] === 1'b1 && status[ST_CLEARING] === 1'b0 && status[7:4] === 4'(fact(F_CROSS_MASKS)),
          $sformatf("after the command sweep: STATUS %h", status));
    expect_register(REG_SPECTRA, 16'(frozen_at), "after the command sweep");
    check(words_total == words && triggers == 1, "a readout or trigger in the command sweep");
    write_list(0);

    // in a readout, which carries on
    ready_mode = READY_RANDOM;
    command(CMD_READOUT);
    while (seen_words < 2000) @(posedge clk);
    ring_reset(0, REG_ID, 16'h0000);
    commands = '{0, 0, 0, 0, 0};
    write_list(0);
    wait_snapshot(2, 4 * WORDS, "readout across a ring reset");
    compare_snapshot("readout across a ring reset");
    ready_mode = READY_ALWAYS;

    // live again, with nothing cleared
    command(CMD_REARM);
    wait_commands_done("rearm");
    wait_spectra(frozen_at + 3, 4000, "live after the ring resets", count);
    readout_now(3, "final readout", count);
    expect_clear();
    expect_add(0, count - cleared_at);
    expect_add(1, 1);
    compare_snapshot("after the ring resets");
  endtask

  task automatic run_reset_both();
    int count;
    int fired;
    int action;
    real gap;
    start_case(1'b0, 100);
    ready_mode = READY_RANDOM;
    wait_spectra(2, 6000, "reset_both start", count);
    for (int step = 0; step < 10; step++) begin
      wait_cycles($urandom_range(200, 3000));
      action = $urandom_range(0, 5);
      gap = real'($urandom_range(1, 200));
      case (action)
        0: both_resets(1'b1);
        1: fork
             core_reset(1'b0);
             begin #(gap); ring_reset(0, REG_ID, 16'h0000); end
           join
        2: fork
             ring_reset(0, REG_ID, 16'h0000);
             begin #(gap); core_reset(1'b0); end
           join
        3: core_reset(1'b1);
        4: ring_reset(2, REG_SWEEP, 16'h0000);
        default: command(CMD_READOUT);
      endcase
      if (action inside {0, 1, 2, 4}) begin
        commands = '{0, 0, 0, 0, 0};
        write_list(0);
      end
    end

    // both at once from wherever that left the design, then frame 0 against the model
    wait_cycles($urandom_range(0, 1000));
    fired = triggers;
    both_resets(1'b1);
    commands = '{0, 0, 0, 0, 0};
    ready_mode = READY_ALWAYS;
    write_list(0);
    write_list(1);
    wait_trigger(fired + 1, 6000, "frame 0 after both resets");
    wait_snapshot(snapshots_done + 1, 3 * WORDS, "frame 0 after both resets");
    expect_clear();
    expect_add(1, 1);
    compare_snapshot("frame 0 after both resets");
    expect_register(REG_SPECTRA, 16'd0, "frame 0 after both resets");
    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "frame 0 after both resets");
    wait_commands_done("after both resets");
    expect_register(REG_REF, 16'(fact(F_REF)), "ring image after both resets");
    check_list(1, "ring image after both resets");
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 4000.0;
    void'($value$plusargs("test=%s", test));
    if (test == "saturate_decay") limit_us = 8000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test, limit_us));
    finish();
  end

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < CELLS; i++) expected[i] = 0;
    $display("test %s, seed %0d, clk period %0.6f ns", test, seed, clk_period);
    case (test)
      "workload": run_workload();
      "first_frame": run_first_frame();
      "mask_edges": run_mask_edges();
      "saturate_decay": run_saturate_decay();
      "same_word": run_same_word();
      "clear_mid": run_clear_mid();
      "stalls_rearm": run_stalls_rearm();
      "strobe_window": run_strobe_window();
      "ring_b2b": run_ring_b2b();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "trig_ack": run_trig_ack();
      "trig_ack_idle": run_trig_ack_idle();
      "trig_rearm": run_trig_rearm();
      "trig_core_reset": run_trig_core_reset();
      "trig_ring_reset": run_trig_ring_reset();
      "trig_reset_access": run_trig_reset_access();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
