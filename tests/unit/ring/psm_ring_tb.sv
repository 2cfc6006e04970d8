`timescale 1ns/1ps

// Unit testbench of the ring node and the configuration crossing.
module psm_ring_tb;
  import psm_pkg::*;

  localparam logic [7:0] NODE = 8'h2C;
  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;             // minimum reset length in ring_clk cycles
  localparam int SETTLE_CYCLES = 40;
  localparam int CORE_WINDOW = 10;             // a command this late after a core reset executes
  localparam int BOTH_WINDOW = 14;             // the same after both resets, from the ring reset's end

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_core_rst_n;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(13.3);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  psm_reset_sync u_core_reset_sync (
    .clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n)
  );

  psm_reset_sync u_ring_reset_sync (
    .clk(ring_clk), .rst_in_n(ring_rst_n), .scan_mode(1'b0), .rst_out_n(ring_core_rst_n)
  );

  // DESIGN UNDER TEST
  logic [7:0]                in_data = '0;
  logic                      in_frame = 1'b0;
  logic [7:0]                out_data;
  logic                      out_frame;
  cfg_image_t                ring_cfg;
  status_image_t             ring_status;
  cfg_image_t                cfg;
  logic [COMMANDS-1:0]       command;
  logic [COMMANDS-1:0][2:0]  commands_done;
  status_image_t             core_status = '0;
  status_image_t             status;

  psm_ring_node #(
    .NODE_ADDR(NODE)
  ) u_ring_node (
    .ring_clk(ring_clk), .ring_rst_n(ring_core_rst_n), .scan_en(1'b0),
    .ring_in_data(in_data), .ring_in_frame(in_frame),
    .ring_out_data(out_data), .ring_out_frame(out_frame),
    .cfg(ring_cfg), .status(ring_status)
  );

  psm_cfg_cdc u_cfg_cdc (
    .clk(clk), .rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_core_rst_n),
    .scan_en(1'b0),
    .ring_cfg(ring_cfg), .ring_status(ring_status),
    .cfg(cfg), .command(command),
    .status_in(status), .commands_done(commands_done)
  );

  always_comb begin
    status = core_status;
    status.commands_done = commands_done;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // REFERENCE IMAGE
  cfg_image_t model;

  function automatic void model_write(input logic [6:0] address, input logic [15:0] value);
    case (address)
      REG_REF: model.ref_level = value[11:0];
      REG_DECAY: model.decay_shift = value[2:0];
      REG_SWEEP: model.sweep_interval = value;
      REG_CMD: begin
        for (int i = 0; i < COMMANDS; i++) begin
          model.commands[i] = model.commands[i] + {2'd0, value[i]};
        end
      end
      default: begin
        if (address >= 7'h10 && address <= 7'h1F) begin
          case (address[1:0])
            2'd0: model.masks[address[3:2]].bin_lo = value[8:0];
            2'd1: model.masks[address[3:2]].bin_hi = value[8:0];
            2'd2: begin
              model.masks[address[3:2]].row_lo = value[5:0];
              model.masks[address[3:2]].row_hi = value[13:8];
            end
            default: begin
              model.masks[address[3:2]].threshold = value[9:0];
              model.masks[address[3:2]].enable = value[15];
            end
          endcase
        end
      end
    endcase
  endfunction

  // Status registers assume that the images have settled.
  function automatic logic [15:0] model_read(input logic [6:0] address);
    mask_cfg_t mask;
    mask = model.masks[address[3:2]];
    case (address)
      REG_ID: return ID_VALUE;
      REG_REF: return {4'd0, model.ref_level};
      REG_DECAY: return {13'd0, model.decay_shift};
      REG_SWEEP: return model.sweep_interval;
      REG_CMD: return {1'b0, model.commands};
      REG_CMD_DONE: return {1'b0, model.commands};
      REG_STATUS: return {8'd0, core_status.trigger_source, core_status.overrun,
                          core_status.clearing, core_status.readout_busy, core_status.frozen};
      REG_SPECTRA: return core_status.spectra;
      REG_DROPPED: return core_status.dropped;
      default: begin
        if (address >= 7'h10 && address <= 7'h1F) begin
          case (address[1:0])
            2'd0: return {7'd0, mask.bin_lo};
            2'd1: return {7'd0, mask.bin_hi};
            2'd2: return {2'd0, mask.row_hi, 2'd0, mask.row_lo};
            default: return {mask.enable, 5'd0, mask.threshold};
          endcase
        end
        return 16'd0;
      end
    endcase
  endfunction

  // RING DRIVER AND CHECKER
  // Bytes are driven on the falling edge. Each rising edge takes the byte on the
  // inputs and its expected output, which is the byte itself unless the driver gave
  // another for it, and the output is checked just after that edge.
  logic [7:0] driven_expect = '0;
  logic       driven = 1'b0;
  int         bytes_checked = 0;
  string      last_frame = "";

  always @(posedge ring_clk) begin
    logic [7:0] expected_data;
    logic       expected_frame;
    logic       in_reset;
    in_reset = !ring_core_rst_n;
    expected_data = driven ? driven_expect : in_data;
    expected_frame = in_frame;
    driven = 1'b0;
    #1;
    in_reset = in_reset || !ring_core_rst_n;
    if (in_reset) begin
      if (out_data !== in_data || out_frame !== 1'b0) begin
        fail($sformatf("ring_out not passing data with the frame low during ring reset: %h %b", out_data, out_frame));
      end
    end else begin
      bytes_checked++;
      if (out_data !== expected_data || out_frame !== expected_frame) begin
        fail($sformatf("ring_out %h/%b, expected %h/%b, in frame %s", out_data, out_frame, expected_data,
                       expected_frame, last_frame));
      end
    end
  end

  task automatic ring_byte(input logic [7:0] data, input logic frame, input logic [7:0] expected);
    @(negedge ring_clk);
    in_data = data;
    in_frame = frame;
    driven_expect = expected;
    driven = 1'b1;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [7:0] noise;
      noise = 8'($urandom);
      ring_byte(noise, 1'b0, noise);
    end
  endtask

  task automatic frame(input logic [7:0] node, input logic read, input logic [6:0] address,
                       input logic [15:0] data);
    logic        ours;
    logic [15:0] value;
    ours = node == NODE;
    last_frame = $sformatf("node %h read %b register %h data %h", node, read, address, data);
    ring_byte(node, 1'b1, node);
    value = model_read(address);
    ring_byte({read, address}, 1'b0, {read, address});
    ring_byte(data[15:8], 1'b0, (ours && read) ? value[15:8] : data[15:8]);
    ring_byte(data[7:0], 1'b0, (ours && read) ? value[7:0] : data[7:0]);
    if (ours && !read) begin
      model_write(address, data);
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    frame(NODE, 1'b0, address, data);
  endtask

  task automatic read_register(input logic [6:0] address);
    frame(NODE, 1'b1, address, 16'($urandom));
  endtask

  function automatic logic [6:0] random_config_register();
    logic [6:0] choices [0:6];
    choices = '{REG_REF, REG_DECAY, REG_SWEEP, 7'h10, 7'h11, 7'h12, 7'h13};
    random_config_register = choices[$urandom_range(6)];
    if (random_config_register >= 7'h10) begin
      random_config_register[3:2] = 2'($urandom);
    end
  endfunction

  function automatic logic [6:0] read_only_register();
    case ($urandom_range(3))
      0: return REG_ID;
      1: return 7'($urandom_range(5, 8));
      2: return 7'($urandom_range(9, 15));
      default: return 7'($urandom_range(32, 127));
    endcase
  endfunction

  // COMMAND PULSES
  // A command whose byte 3 comes inside the window after a core reset, or after both
  // resets, may be dropped but is never carried out twice.
  typedef enum int {NO_RESET, CORE_RESET, RING_RESET, BOTH_RESETS} reset_kind_t;

  int          pulses [COMMANDS];
  int          expected_pulses [COMMANDS];
  int          droppable [COMMANDS];
  int          dropped_commands = 0;
  reset_kind_t last_reset = NO_RESET;
  realtime     core_reset_end;
  realtime     ring_reset_end;

  always @(posedge core_rst_n) core_reset_end = $realtime;
  always @(posedge ring_core_rst_n) ring_reset_end = $realtime;

  function automatic bit may_drop(input realtime byte3);
    case (last_reset)
      CORE_RESET: return byte3 < core_reset_end + CORE_WINDOW * RING_PERIOD;
      BOTH_RESETS: return byte3 < ring_reset_end + BOTH_WINDOW * RING_PERIOD;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (command[i] === 1'b1) begin
        pulses[i]++;
      end
    end
  end

  task automatic issue_commands(input logic [COMMANDS-1:0] bits);
    realtime byte3;
    write_register(REG_CMD, {11'd0, bits});
    byte3 = $realtime + RING_PERIOD / 2.0;
    for (int i = 0; i < COMMANDS; i++) begin
      if (bits[i]) begin
        expected_pulses[i]++;
        if (may_drop(byte3)) droppable[i]++;
      end
    end
  endtask

  // HANDSHAKE PERIOD
  // Request rises of each transfer, in ring_clk cycles.
  realtime cfg_rise_last = 0;
  realtime status_rise_last = 0;
  real     cfg_period_min = 1.0e9;
  real     cfg_period_max = 0.0;
  real     status_period_min = 1.0e9;
  real     status_period_max = 0.0;
  bit      measure_period = 1'b0;

  always @(posedge u_cfg_cdc.u_cfg_transfer.request) begin
    if (measure_period && cfg_rise_last > 0) begin
      real cycles;
      cycles = ($realtime - cfg_rise_last) / RING_PERIOD;
      if (cycles < cfg_period_min) cfg_period_min = cycles;
      if (cycles > cfg_period_max) cfg_period_max = cycles;
    end
    cfg_rise_last = $realtime;
  end

  always @(posedge u_cfg_cdc.u_status_transfer.request) begin
    if (measure_period && status_rise_last > 0) begin
      real cycles;
      cycles = ($realtime - status_rise_last) / RING_PERIOD;
      if (cycles < status_period_min) status_period_min = cycles;
      if (cycles > status_period_max) status_period_max = cycles;
    end
    status_rise_last = $realtime;
  end

  // IMAGE CHECKS
  task automatic check_images(input string context_name);
    cfg_image_t expected;
    cfg_image_t seen;
    idle(SETTLE_CYCLES);
    expected = model;
    expected.fresh = 1'b0;
    seen = cfg;
    seen.fresh = 1'b0;
    if (seen !== expected) begin
      fail($sformatf("%s: core image %h, ring image %h", context_name, seen, expected));
    end
    if (commands_done !== model.commands) begin
      fail($sformatf("%s: commands_done %h, ring counters %h", context_name, commands_done, model.commands));
    end
    if (ring_status !== status) begin
      fail($sformatf("%s: ring status %h, core status %h", context_name, ring_status, status));
    end
    for (int i = 0; i < COMMANDS; i++) begin
      if (pulses[i] > expected_pulses[i] || pulses[i] < expected_pulses[i] - droppable[i]) begin
        fail($sformatf("%s: command %0d pulsed %0d times, expected %0d", context_name, i, pulses[i],
                       expected_pulses[i]));
        pulses[i] = expected_pulses[i];
      end else begin
        dropped_commands += expected_pulses[i] - pulses[i];
        expected_pulses[i] = pulses[i];
      end
      droppable[i] = 0;
    end
    for (int address = 0; address < 9; address++) begin
      read_register(7'(address));
    end
    for (int address = 16; address < 32; address++) begin
      read_register(7'(address));
    end
  endtask

  task automatic randomize_config(input int writes);
    for (int i = 0; i < writes; i++) begin
      write_register(random_config_register(), 16'($urandom));
    end
  endtask

  task automatic change_status();
    core_status.frozen = 1'($urandom);
    core_status.readout_busy = 1'($urandom);
    core_status.clearing = 1'($urandom);
    core_status.overrun = 1'($urandom);
    core_status.trigger_source = 4'($urandom);
    core_status.spectra = 16'($urandom);
    core_status.dropped = 16'($urandom);
  endtask

  // RESET IN A TRANSFER
  // The reset is asserted a given number of clk cycles after the configuration
  // request rises, and held for the minimum length.
  task automatic reset_in_transfer(input reset_kind_t kind, input int offset, input bit traffic);
    @(posedge u_cfg_cdc.u_cfg_transfer.request);
    last_reset = kind;
    fork
      begin
        repeat (offset) @(posedge clk);
        #(real'($urandom_range(900)) / 100.0);
        if (kind != RING_RESET) rst_n = 1'b0;
        if (kind != CORE_RESET) ring_rst_n = 1'b0;
        #(RESET_CYCLES * RING_PERIOD);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      begin
        // Core resets leave ring traffic running, so writes continue through them.
        for (int i = 0; i < 6; i++) begin
          if (traffic && kind == CORE_RESET) begin
            write_register(random_config_register(), 16'($urandom));
          end else begin
            idle(4);
          end
        end
      end
    join
    if (kind != CORE_RESET) begin
      model = '0;
      wait (ring_core_rst_n);
    end
  endtask

  // TESTS
  task automatic test_back_to_back();
    // Writes, reads and other nodes' frames with no idle byte between them.
    for (int i = 0; i < 400; i++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 4) begin
        write_register(random_config_register(), 16'($urandom));
      end else if (choice < 7) begin
        read_register(random_config_register());
      end else if (choice == 7) begin
        read_register(7'($urandom));
      end else if (choice == 8) begin
        write_register(read_only_register(), 16'($urandom));
      end else begin
        frame(8'($urandom_range(0, 8'h2B)), 1'($urandom), 7'($urandom), 16'($urandom));
      end
    end
    check_images("back to back");
  endtask

  task automatic test_read_replace();
    // A read right after a write of the same register returns the new value, and a
    // write right after a read does not change the value already read.
    for (int i = 0; i < 50; i++) begin
      logic [6:0] address;
      address = random_config_register();
      write_register(address, 16'($urandom));
      read_register(address);
      write_register(address, 16'($urandom));
      read_register(address);
    end
    check_images("read replace");
  endtask

  task automatic test_write_during_transfer();
    // Writes land at every phase of the handshake; the last one must arrive.
    real latency_max;
    latency_max = 0.0;
    for (int i = 0; i < 60; i++) begin
      logic [10:0] value;
      realtime     written;
      idle($urandom_range(0, 9));
      value = 11'($urandom);
      if (value == model.ref_level) value = value + 11'd1;
      write_register(REG_REF, {5'd0, value});
      written = $realtime;
      while (cfg.ref_level !== value) begin
        @(posedge clk);
        if ($realtime - written > 30 * RING_PERIOD) begin
          fail("write did not reach the core within 30 ring cycles");
          break;
        end
      end
      if (($realtime - written) / RING_PERIOD > latency_max) begin
        latency_max = ($realtime - written) / RING_PERIOD;
      end
    end
    $display("write to core image latency, at most %.2f ring_clk cycles", latency_max);
    randomize_config(20);
    check_images("write during transfer");
  endtask

  task automatic test_consecutive_commands();
    // Different commands in consecutive frames must each act once.
    for (int i = 0; i < 20; i++) begin
      int first;
      int second;
      first = $urandom_range(COMMANDS - 1);
      second = (first + 1 + $urandom_range(COMMANDS - 2)) % COMMANDS;
      issue_commands(COMMANDS'(1) << first);
      issue_commands(COMMANDS'(1) << second);
      check_images("consecutive commands");
    end
    issue_commands(5'b11111);
    check_images("all commands in one write");
  endtask

  task automatic test_resets(input reset_kind_t kind, input bit traffic, input string name);
    for (int offset = 0; offset < 48; offset++) begin
      randomize_config(4);
      issue_commands(5'(1 << (offset % COMMANDS)));
      if (offset % 3 == 0) begin
        change_status();
      end
      check_images({name, " before"});
      reset_in_transfer(kind, offset, traffic);

      // First access after the reset ends, a command every other time
      if (offset % 2 == 0) begin
        issue_commands(5'(1 << ((offset + 1) % COMMANDS)));
      end else begin
        write_register(random_config_register(), 16'($urandom));
      end
      check_images($sformatf("%s at offset %0d", name, offset));
      issue_commands(5'(1 << ((offset + 2) % COMMANDS)));
      check_images($sformatf("%s at offset %0d, command after", name, offset));
    end
  endtask

  // SEQUENCE
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    model = '0;
    for (int i = 0; i < COMMANDS; i++) begin
      pulses[i] = 0;
      expected_pulses[i] = 0;
      droppable[i] = 0;
    end

    #(RESET_CYCLES * RING_PERIOD + 3.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_core_rst_n);
    idle(SETTLE_CYCLES);

    measure_period = 1'b1;
    test_back_to_back();
    test_read_replace();
    test_write_during_transfer();
    test_consecutive_commands();
    measure_period = 1'b0;

    test_resets(CORE_RESET, 1'b0, "core reset");
    test_resets(CORE_RESET, 1'b1, "core reset in traffic");
    test_resets(RING_RESET, 1'b0, "ring reset");
    test_resets(BOTH_RESETS, 1'b0, "both resets");

    $display("configuration handshake period %.2f to %.2f ring_clk cycles", cfg_period_min, cfg_period_max);
    $display("status handshake period %.2f to %.2f ring_clk cycles", status_period_min, status_period_max);
    $display("%0d ring bytes checked", bytes_checked);
    $display("%0d commands dropped inside the window after a reset", dropped_commands);
    if (errors == 0) begin
      $display("UNIT PASS: ring node and crossing");
    end else begin
      $display("UNIT FAIL: ring node and crossing, %0d errors", errors);
      $error("ring bench failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("UNIT FAIL: ring node and crossing, watchdog");
    $error("ring bench watchdog");
    $finish;
  end

endmodule
