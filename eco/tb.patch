--- a/tb/psm_tb.sv
+++ b/tb/psm_tb.sv
@@ -344,25 +344,93 @@
   endtask
 
   // TRIGGER
+  // trig_pulse holds from a mask firing until the core handles an ack. The bench sees an ack only
+  // when its byte 3 arrives, so a fall is accepted from then until that ack's deadline, 16 ring_clk
+  // cycles and 2 clk cycles later, and trig_pulse must be low at the deadline unless a newer
+  // trigger may have been kept.
   int triggers = 0;
+  int trigger_falls = 0;
   longint trigger_cycle = 0;
   logic trig_before = 1'b0;
+  realtime rise_time = -1.0;
+  realtime rearm_time = -1.0;           // byte 3 of the last rearm
+  realtime ack_time = -1.0;             // byte 3 of the last ack since the last reset
+  realtime ack_arrivals [$];
+  realtime ack_deadlines [$];
+  bit ack_due [$];
+  int trig_expect = -1;                 // a level held in every cycle, or -1
+  string trig_expect_what;
+
+  // A trigger is kept against an ack when it rose after the ack arrived, or when a rearm that came
+  // between the rise and the ack let a mask fire again while trig_pulse was high.
+  function automatic bit trigger_kept(input realtime arrival);
+    return rise_time > arrival || (rearm_time > rise_time && rearm_time < arrival);
+  endfunction
+
+  function automatic bit trigger_cleared();
+    return ack_time >= 0.0 && !trigger_kept(ack_time);
+  endfunction
+
+  function automatic void note_command(input logic [7:0] bits);
+    realtime arrival;
+    arrival = $realtime - ring_period;
+    if (bits[CMD_REARM]) rearm_time = arrival;
+    if (bits[CMD_ACK]) begin
+      ack_time = arrival;
+      ack_arrivals.push_back(arrival);
+      ack_deadlines.push_back(arrival + 16.0 * ring_period + 2.0 * clk_period);
+      ack_due.push_back(1'b1);
+    end
+  endfunction
+
+  function automatic void forget_acks();
+    ack_arrivals.delete();
+    ack_deadlines.delete();
+    ack_due.delete();
+    ack_time = -1.0;
+  endfunction
+
+  function automatic void expect_trigger(input int level, input string what);
+    trig_expect = level;
+    trig_expect_what = what;
+  endfunction
 
   always @(posedge clk) begin
     if (started && rst_n) begin
-      if (trig_pulse === 1'b1) begin
-        check(trig_before !== 1'b1, "trig_pulse is high for more than one cycle");
-        if (trig_before !== 1'b1) begin
-          triggers++;
-          trigger_cycle = cycle;
+      if (trig_pulse === 1'b1 && trig_before !== 1'b1) begin
+        triggers++;
+        trigger_cycle = cycle;
+        rise_time = $realtime;
+      end
+      if (trig_pulse === 1'b0 && trig_before === 1'b1) begin
+        trigger_falls++;
+        check(ack_arrivals.size() > 0, "trig_pulse fell with no ack");
+      end
+      while (ack_deadlines.size() > 0 && ack_deadlines[0] < $realtime) begin
+        if (ack_due[0] && trig_pulse === 1'b1 && !trigger_kept(ack_arrivals[0])) begin
+          fail($sformatf("trig_pulse still high %0.1f ns after the ack's byte 3", $realtime - ack_arrivals[0]));
         end
+        void'(ack_arrivals.pop_front());
+        void'(ack_deadlines.pop_front());
+        void'(ack_due.pop_front());
+      end
+      if (trig_expect >= 0 && trig_pulse !== 1'(trig_expect)) begin
+        fail($sformatf("%s: trig_pulse is %b, not %0d", trig_expect_what, trig_pulse, trig_expect));
+        trig_expect = -1;
       end
       trig_before = trig_pulse;
     end else begin
       trig_before = 1'b0;
+      forget_acks();
     end
   end
 
+  // A command written shortly before a ring reset may or may not be carried out.
+  always @(negedge ring_rst_n) begin
+    foreach (ack_due[i]) ack_due[i] = 1'b0;
+    ack_time = -1.0;
+  end
+
   task automatic wait_trigger(input int count, input longint timeout_cycles, input string what);
     longint limit;
     limit = cycle + timeout_cycles;
@@ -438,6 +506,9 @@
       end else begin
         check(ring_out_frame === driven2[8], $sformatf("ring frame strobe %b left as %b", driven2[8], ring_out_frame));
       end
+      if (out_position == 3 && out_handled && !out_cut && out_node == NODE && out_command == {1'b0, REG_CMD}) begin
+        note_command(driven2[7:0]);
+      end
       if (out_position == 3) close_frame();
     end
 
@@ -535,6 +606,9 @@
       reg_read(REG_CMD_DONE, done);
     end while (done !== command_word() && cycle < limit);
     check(done === command_word(), $sformatf("%s: CMD_DONE is %h, not %h", what, done, command_word()));
+    if (done === command_word() && trigger_cleared()) begin
+      check(trig_pulse === 1'b0, $sformatf("%s: trig_pulse high after the ack", what));
+    end
     expect_register(REG_CMD, command_word(), what);
   endtask
 
@@ -732,8 +806,13 @@
     expect_register(7'h7F, 16'h0000, what);
   endtask
 
+  // The trig_ tests share the reset_core case, whose list 1 arms mask 1 on bin 130 of every spectrum.
+  function automatic string case_name();
+    return test.substr(0, 4) == "trig_" ? "reset_core" : test;
+  endfunction
+
   task automatic start_case(input bit check_reset_values, input longint samples_after);
-    load_case(test);
+    load_case(case_name());
     base_kind = fact(F_BASE);
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -1181,6 +1260,7 @@
     hold_last = 1'b1;
     wait_trigger(1, 6000, "first crossing");
     latency = trigger_cycle - start_of(crossing) - fact(F_CROSS_INDEX);
+    expect_trigger(1, "stalls_rearm: trig_pulse held from the first crossing");
 
     // stall, rearm, and send the bait again while the readout is held
     while (seen_words < 100) @(posedge clk);
@@ -1219,13 +1299,236 @@
     ready_mode = READY_ALWAYS;
     bait = block_now + 2;
     plan_block(bait, fact(F_BAIT));
-    wait_trigger(2, 6000, "crossing after the rearm");
-    wait_snapshot(2, 3 * WORDS, "second readout");
+    wait_snapshot(2, 6000 + 3 * WORDS, "second readout");
     read_spectra(count);
     expect_add(0, count - frozen_at - full);
     expect_add(1, 1);
     compare_snapshot("second readout");
-    check(triggers == 2 && last_flags == 2, "stalls_rearm: trigger or rd_last count");
+    check(triggers == 1 && last_flags == 2, "stalls_rearm: trigger or rd_last count");
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "crossing after the rearm");
+
+    // trig_pulse has been high since the first crossing, and the ack lowers it
+    expect_trigger(-1, "");
+    command(CMD_ACK);
+    wait_commands_done("ack after the second crossing");
+    check(trig_pulse === 1'b0 && trigger_falls == 1, "stalls_rearm: trig_pulse not lowered by the ack");
+    expect_frozen_status(4'd0, "ack after the second crossing");
+  endtask
+
+  // TRIGGER HOLD
+  // Live on the base spectrum, then mask 1 armed, so that the histogram freezes on bin 130.
+  task automatic first_trigger(input string what);
+    int count;
+    start_case(1'b0, 100);
+    wait_spectra(2, 6000, {what, ", start"}, count);
+    write_list(1);
+    wait_trigger(triggers + 1, 4000, what);
+    expect_trigger(1, {what, ": trig_pulse held until an ack"});
+    wait_snapshot(snapshots_done + 1, 3 * WORDS, what);
+    read_spectra(count);
+    expect_clear();
+    expect_add(0, count);
+    expect_add(1, 1);
+    compare_snapshot(what);
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)), what);
+  endtask
+
+  task automatic wait_fall(input int falls, input string what);
+    longint limit;
+    limit = cycle + 400;
+    while (trigger_falls == falls && cycle < limit) @(posedge clk);
+    check(trigger_falls == falls + 1, $sformatf("%s: trig_pulse did not fall", what));
+    $display("%s: trig_pulse fell %0.1f ns after the ack's byte 3", what, $realtime - clk_period - ack_time);
+  endtask
+
+  // The ack must lower trig_pulse within 16 ring_clk cycles and 2 clk cycles of its byte 3.
+  task automatic ack_trigger(input string what);
+    int falls;
+    falls = trigger_falls;
+    expect_trigger(-1, "");
+    command(CMD_ACK);
+    wait_fall(falls, what);
+    expect_trigger(0, {what, ": trig_pulse low after the ack"});
+    wait_commands_done(what);
+    expect_frozen_status(4'd0, what);
+  endtask
+
+  task automatic run_trig_ack();
+    first_trigger("trigger then ack");
+    wait_cycles(2000);
+    ack_trigger("trigger then ack");
+    wait_cycles(2000);
+
+    // after a rearm the next trigger rises again, and the next ack lowers it
+    expect_trigger(-1, "");
+    command(CMD_REARM);
+    wait_trigger(2, 6000, "trigger after the rearm");
+    expect_trigger(1, "trigger after the rearm: trig_pulse held until an ack");
+    wait_snapshot(2, 3 * WORDS, "trigger after the rearm");
+    wait_cycles(500);
+    ack_trigger("second ack");
+    wait_cycles(500);
+    check(triggers == 2 && trigger_falls == 2, $sformatf("trig_ack: %0d rises and %0d falls, not 2 and 2", triggers, trigger_falls));
+  endtask
+
+  task automatic run_trig_ack_idle();
+    int count;
+    start_case(1'b0, 100);
+    wait_spectra(2, 6000, "ack with no trigger, start", count);
+    expect_trigger(0, "ack with no trigger");
+    command(CMD_ACK);
+    wait_commands_done("ack with no trigger");
+    wait_cycles(1000);
+
+    // an ack ahead of the mask's arming is not kept for the trigger that follows
+    command(CMD_ACK);
+    expect_trigger(-1, "");
+    write_list(1);
+    wait_trigger(1, 4000, "trigger after an ack");
+    expect_trigger(1, "trigger after an ack: trig_pulse held until the next ack");
+    wait_snapshot(1, 3 * WORDS, "trigger after an ack");
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "trigger after an ack");
+    wait_cycles(1000);
+    ack_trigger("ack of the trigger");
+
+    // a second ack finds trig_pulse low and leaves it so
+    command(CMD_ACK);
+    wait_commands_done("second ack");
+    wait_cycles(1000);
+    check(triggers == 1 && trigger_falls == 1, $sformatf("trig_ack_idle: %0d rises and %0d falls, not 1 and 1", triggers, trigger_falls));
+  endtask
+
+  // Mask 2 takes over mask 1's range for the second crossing, so that STATUS shows both sources.
+  task automatic run_trig_rearm();
+    int base;
+    logic [6:0] address;
+    logic [15:0] value;
+    logic [15:0] mask1 [4];
+    first_trigger("first trigger");
+    base = REG_LISTS + REG_LIST_WORDS;
+    for (int i = 0; i < REG_LIST_WORDS && case_mem[base + i] != END; i++) begin
+      address = case_mem[base + i][22:16];
+      value = case_mem[base + i][15:0];
+      if (address inside {[7'h14 : 7'h17]}) mask1[address - 7'h14] = value;
+    end
+    reg_write(7'h17, mask1[3] & 16'h7FFF);
+    for (int i = 0; i < 4; i++) reg_write(7'(7'h18 + i), mask1[i]);
+    command(CMD_REARM);
+    wait_snapshot(2, 6000 + 3 * WORDS, "second crossing while trig_pulse is high");
+    expect_add(1, 1);
+    compare_snapshot("second crossing while trig_pulse is high");
+    check(triggers == 1 && trigger_falls == 0 && trig_pulse === 1'b1,
+          $sformatf("second crossing: %0d rises, %0d falls, trig_pulse %b", triggers, trigger_falls, trig_pulse));
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)) | 4'b0100, "second crossing while trig_pulse is high");
+    wait_cycles(500);
+    ack_trigger("ack of both crossings");
+    wait_cycles(500);
+    check(triggers == 1 && trigger_falls == 1, $sformatf("trig_rearm: %0d rises and %0d falls, not 1 and 1", triggers, trigger_falls));
+  endtask
+
+  task automatic run_trig_core_reset();
+    int fired;
+    first_trigger("before a core reset");
+    wait_cycles(1000);
+    expect_trigger(-1, "");
+    fired = triggers;
+    core_reset(1'b1);
+    wait_cycles(2);
+    expect_trigger(0, "after a core reset: trig_pulse low until a mask fires");
+    wait_cycles(1000);
+    expect_trigger(-1, "");
+    wait_trigger(fired + 1, 6000, "frame 0 after the core reset");
+    expect_trigger(1, "frame 0 after the core reset: trig_pulse held until an ack");
+    wait_snapshot(snapshots_done + 1, 3 * WORDS, "frame 0 after the core reset");
+    expect_clear();
+    expect_add(1, 1);
+    compare_snapshot("frame 0 after the core reset");
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "frame 0 after the core reset");
+    ack_trigger("ack after the core reset");
+    check(triggers == fired + 1 && trigger_falls == 1, $sformatf("trig_core_reset: %0d rises and %0d falls", triggers, trigger_falls));
+  endtask
+
+  task automatic run_trig_ring_reset();
+    first_trigger("before a ring reset");
+    wait_cycles(1000);
+    ring_reset(0, REG_ID, 16'h0000);
+    commands = '{0, 0, 0, 0, 0};
+    settle();
+    wait_commands_done("after the ring reset");
+    expect_register(REG_CMD, 16'h0000, "after the ring reset");
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "after the ring reset");
+    wait_cycles(2000);
+    ack_trigger("ack after the ring reset");
+    check(triggers == 1 && trigger_falls == 1, $sformatf("trig_ring_reset: %0d rises and %0d falls, not 1 and 1", triggers, trigger_falls));
+  endtask
+
+  task automatic run_trig_reset_access();
+    int falls;
+    int fired;
+    logic [15:0] status;
+    first_trigger("before the ring resets");
+
+    // an ack whose first byte lands on the second edge after a ring reset is not acted on
+    ring_reset(1, REG_CMD, 16'(1 << CMD_ACK));
+    commands = '{0, 0, 0, 0, 0};
+    settle();
+    wait_commands_done("ack on the second edge after a ring reset");
+    wait_cycles(500);
+
+    // a read whose first byte lands on the first edge that acts sees the reset copy of STATUS
+    ring_reset_probe(status);
+    check(status === 16'h0000, $sformatf("STATUS reads %h before the first status image", status));
+    settle();
+    expect_frozen_status(4'(fact(F_CROSS_MASKS)), "status image after the ring resets");
+
+    // an ack whose first byte lands on that edge is carried out
+    expect_trigger(-1, "");
+    falls = trigger_falls;
+    ring_reset(2, REG_CMD, 16'(1 << CMD_ACK));
+    commands = '{0, 0, 0, 0, 1};
+    wait_fall(falls, "ack on the first edge after a ring reset");
+    expect_trigger(0, "ack on the first edge after a ring reset: trig_pulse low");
+    wait_commands_done("ack on the first edge after a ring reset");
+    expect_frozen_status(4'd0, "ack on the first edge after a ring reset");
+
+    // the ring image again, and a trigger to cut with a core reset
+    expect_trigger(-1, "");
+    write_list(0);
+    write_list(1);
+    command(CMD_REARM);
+    wait_trigger(2, 6000, "trigger after the rearm");
+    expect_trigger(1, "trigger after the rearm: trig_pulse held");
+    wait_cycles(1000);
+
+    // an ack whose first byte lands on the first ring_clk edge after the core reset ends
+    expect_trigger(-1, "");
+    fired = triggers;
+    @(posedge ring_clk);
+    #1;
+    rst_n = 1'b0;
+    #1;
+    check(trig_pulse === 1'b0, "trig_pulse stays high in the core reset");
+    #(RESET_NS);
+    @(posedge ring_clk);
+    #1;
+    command(CMD_ACK);
+    @(posedge ring_clk);
+    #1;
+    rst_n = 1'b1;
+    seen_words = 0;
+    wait_cycles(2);
+    expect_trigger(0, "after the core reset: trig_pulse low until a mask fires");
+    wait_commands_done("ack on the first edge after a core reset");
+    wait_cycles(600);
+    expect_trigger(-1, "");
+    wait_trigger(fired + 1, 6000, "frame 0 after the core reset");
+    expect_trigger(1, "frame 0 after the core reset: trig_pulse held until an ack");
+    wait_snapshot(snapshots_done + 1, 3 * WORDS, "frame 0 after the core reset");
+    expect_clear();
+    expect_add(1, 1);
+    compare_snapshot("frame 0 after the core reset");
+    wait_cycles(1000);
+    ack_trigger("final ack");
   endtask
 
   // STROBE WINDOW
@@ -1701,6 +2004,12 @@
       "reset_core": run_reset_core();
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
+      "trig_ack": run_trig_ack();
+      "trig_ack_idle": run_trig_ack_idle();
+      "trig_rearm": run_trig_rearm();
+      "trig_core_reset": run_trig_core_reset();
+      "trig_ring_reset": run_trig_ring_reset();
+      "trig_reset_access": run_trig_reset_access();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish();
