`timescale 1ns/1ps

module psm_crossing_case
  import psm_pkg::*;
#(
  parameter logic [7:0] NODE = 8'h2C,
  parameter real        CLK_HALF = 9.765625 / 2.0,
  parameter real        CLK_DELAY = 0.0,
  parameter int         SEED = 1
) (
  output logic done,
  output int   errors
);

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RING_DELAY = 13.3;
  localparam int RESET_CYCLES = 8;              // minimum reset length
  localparam int CORE_WINDOW = 10;              // a command this late after a core reset executes
  localparam int BOTH_WINDOW = 14;              // the same after both resets, from the ring reset's end
  localparam int IMAGE_LIMIT = 16;              // reset end to the first image, and the age of a status read
  localparam int FALL_EDGE = 6;                 // schedule edge just before a reset falls
  localparam int SETTLE_CYCLES = 24;
  localparam int WATCH_CYCLES = 300;            // clk cycles, over 60 ring_clk cycles
  localparam int SCHEDULE = 640;
  localparam int REPORT_LIMIT = 12;

  string name;

  initial begin
    name = $sformatf("node %h, clk %.2f MHz at %.1f ns", NODE, 500.0 / CLK_HALF, CLK_DELAY);
  end

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;
  logic ring_core_rst_n;

  initial begin
    #(CLK_DELAY);
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    #(RING_DELAY);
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
  typedef enum int {STEADY, CORE_SWEEP, BOTH_SWEEP, RING_SWEEP, STATUS_SWEEP} section_t;

  string    test = "start";
  section_t section = STEADY;
  int       section_errors [5] = '{0, 0, 0, 0, 0};

  initial begin
    done = 1'b0;
    errors = 0;
  end

  task automatic begin_test(input section_t next, input string next_name);
    section = next;
    test = next_name;
  endtask

  task automatic fail(input string message);
    errors++;
    section_errors[section]++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t ERROR %s, %s: %s", $realtime, name, test, message);
    end
  endtask

  // RANDOM DRAWS
  // A local xorshift keeps the trials the same in both simulators.
  logic [31:0] random_state = 32'(SEED);

  function automatic int draw(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // RING IMAGE MODEL
  cfg_image_t model;

  function automatic void model_write(input logic [6:0] address, input logic [15:0] value);
    case (address)
      REG_REF: model.ref_level = value[11:0];
      REG_SWEEP: model.sweep_interval = value;
      REG_CMD: begin
        for (int i = 0; i < COMMANDS; i++) begin
          model.commands[i] = model.commands[i] + {2'd0, value[i]};
        end
      end
      default: ;
    endcase
  endfunction

  function automatic cfg_image_t settings(input cfg_image_t image);
    settings = image;
    settings.fresh = 1'b0;
    settings.commands = '0;
  endfunction

  // CORE STATUS
  // While the status runs, the core's SPECTRA count steps every 260 to 339 clk cycles
  // and STATUS and DROPPED change with it. No value is ever zero, so a zero read is the
  // ring copy's reset value. Every value is kept with the time that the core took it up.
  bit          status_running = 1'b0;
  int          status_step = 0;
  realtime     status_times [$];
  logic [15:0] spectra_values [$];
  logic [7:0]  status_values [$];

  function automatic logic [7:0] status_field(input status_image_t image);
    return {image.trigger_source, image.overrun, image.clearing, image.readout_busy, image.frozen};
  endfunction

  task automatic step_status();
    status_step++;
    core_status.spectra = 16'(status_step);
    core_status.dropped = 16'(3 * status_step);
    {core_status.trigger_source, core_status.overrun, core_status.clearing, core_status.readout_busy,
     core_status.frozen} = {1'b1, 7'(status_step)};
    status_times.push_back($realtime);
    spectra_values.push_back(core_status.spectra);
    status_values.push_back(status_field(core_status));
  endtask

  initial begin
    step_status();
    forever begin
      repeat (260 + (status_step * 37) % 80) @(negedge clk);
      if (status_running) step_status();
    end
  end

  // A read of SPECTRA or STATUS must return a value that the core held at some time from
  // IMAGE_LIMIT ring_clk cycles before byte 1 up to byte 1.
  function automatic bit held_recently(input logic [6:0] address, input logic [15:0] value, input realtime byte1);
    for (int k = status_times.size() - 1; k >= 0; k--) begin
      realtime held_until;
      held_until = (k + 1 < status_times.size()) ? status_times[k + 1] : byte1;
      if (status_times[k] > byte1) continue;
      if (held_until < byte1 - IMAGE_LIMIT * RING_PERIOD) break;
      if (address == REG_SPECTRA && value == spectra_values[k]) return 1'b1;
      if (address == REG_STATUS && value == {8'd0, status_values[k]}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // COMMAND PULSES
  int pulses [COMMANDS];
  bit unknown_seen = 1'b0;

  always @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (command[i] === 1'b1) pulses[i]++;
    end
    if (core_rst_n === 1'b1 && !unknown_seen && ($isunknown(command) || $isunknown(commands_done)
                                                  || $isunknown(cfg))) begin
      unknown_seen = 1'b1;
      fail($sformatf("unknown on the core side: command %b, commands_done %h", command, commands_done));
    end
  end

  task automatic clear_pulses();
    for (int i = 0; i < COMMANDS; i++) pulses[i] = 0;
  endtask

  // RING DRIVER
  // Bytes change on the falling edge. A schedule starts on a falling edge, its edge k is
  // the k-th rising edge after that, and outputs[k] is ring_out_data just after edge k.
  logic [7:0] bytes [SCHEDULE];
  logic       starts [SCHEDULE];
  logic [7:0] outputs [SCHEDULE];
  realtime    schedule_start;                  // time of edge 0

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      in_data = 8'(draw(256));
      in_frame = 1'b0;
    end
  endtask

  task automatic send_frame(input logic read, input logic [6:0] address, input logic [15:0] data,
                            output logic [15:0] value, output realtime byte1);
    logic [7:0] frame_bytes [4];
    frame_bytes = '{NODE, {read, address}, data[15:8], data[7:0]};
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      in_data = frame_bytes[k];
      in_frame = k == 0;
      if (k == 1) byte1 = $realtime + RING_PERIOD / 2.0;
      if (k >= 2) begin
        @(posedge ring_clk);
        #1;
        if (k == 2) value[15:8] = out_data;
        else value[7:0] = out_data;
      end
    end
    if (!read) model_write(address, data);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    realtime     byte1;
    send_frame(1'b0, address, data, ignored, byte1);
  endtask

  task automatic clear_schedule();
    for (int k = 0; k < SCHEDULE; k++) begin
      bytes[k] = 8'(draw(256));
      starts[k] = 1'b0;
    end
  endtask

  task automatic place_frame(input int first, input logic read, input logic [6:0] address,
                             input logic [15:0] data);
    bytes[first] = NODE;
    starts[first] = 1'b1;
    bytes[first + 1] = {read, address};
    bytes[first + 2] = data[15:8];
    bytes[first + 3] = data[7:0];
  endtask

  task automatic run_schedule(input int length);
    for (int k = 0; k < length; k++) begin
      if (k > 0) @(negedge ring_clk);
      in_data = bytes[k];
      in_frame = starts[k];
      @(posedge ring_clk);
      #1;
      outputs[k] = out_data;
    end
  endtask

  function automatic realtime edge_time(input int k);
    return schedule_start + k * RING_PERIOD;
  endfunction

  // RESET PULSE
  typedef enum int {CORE_RESET, RING_RESET, BOTH_RESETS} reset_kind_t;

  realtime core_end;
  realtime ring_end;

  always @(posedge core_rst_n) core_end = $realtime;
  always @(posedge ring_core_rst_n) ring_end = $realtime;

  // Tenths of the clk period, after a rising edge, in which a reset fell
  realtime clk_rise;
  bit      fall_phases [10];

  always @(posedge clk) clk_rise = $realtime;

  task automatic reset_pulse(input reset_kind_t kind, input realtime fall, input realtime length);
    int tenth;
    #(fall - $realtime);
    tenth = int'($floor(10.0 * ($realtime - clk_rise) / (2.0 * CLK_HALF)));
    fall_phases[(tenth > 9) ? 9 : tenth] = 1'b1;
    if (kind != RING_RESET) rst_n = 1'b0;
    if (kind != CORE_RESET) ring_rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // FIRST IMAGES
  // The core's first image after a core reset is seen at the port as the first change of
  // cfg from its reset value, since the ring image is never zero then. After both resets
  // the ring image is zero, so that image is timed by the crossing's capture strobe.
  realtime    image_time;
  realtime    capture_time;
  cfg_image_t image;
  logic [COMMANDS-1:0][2:0] done_after_image;

  task automatic watch_core_image(input bit at_port);
    image_time = -1.0;
    capture_time = -1.0;
    @(posedge core_rst_n);
    fork
      if (at_port) begin
        for (int i = 0; i < WATCH_CYCLES; i++) begin
          @(negedge clk);
          if (cfg !== '0) begin
            image_time = $realtime - CLK_HALF;
            image = cfg;
            break;
          end
        end
        repeat (2) @(negedge clk);
        done_after_image = commands_done;
      end
      begin
        for (int i = 0; i < WATCH_CYCLES; i++) begin
          @(posedge clk);
          if (u_cfg_cdc.cfg_capture === 1'b1) begin
            capture_time = $realtime;
            break;
          end
        end
      end
    join
  endtask

  // After a ring reset the core's settings return to zero when it takes the reset image.
  realtime reset_image_time;

  task automatic watch_reset_image();
    reset_image_time = -1.0;
    @(posedge ring_core_rst_n);
    for (int i = 0; i < WATCH_CYCLES; i++) begin
      @(negedge clk);
      if (settings(cfg) === '0) begin
        reset_image_time = $realtime - CLK_HALF;
        break;
      end
    end
  endtask

  realtime       status_image_time;
  status_image_t status_image;

  task automatic watch_status_image();
    status_image_time = -1.0;
    @(posedge ring_core_rst_n);
    for (int i = 0; i < WATCH_CYCLES / 5; i++) begin
      @(negedge ring_clk);
      if (ring_status !== '0) begin
        status_image_time = $realtime - RING_PERIOD / 2.0;
        status_image = ring_status;
        break;
      end
    end
  endtask

  // SETTLED STATE
  task automatic check_settled(input string when);
    idle(SETTLE_CYCLES);
    if (settings(cfg) !== settings(model)) begin
      fail($sformatf("%s: core settings %h, ring image %h", when, settings(cfg), settings(model)));
    end
    if (commands_done !== model.commands) begin
      fail($sformatf("%s: CMD_DONE %h, CMD %h", when, commands_done, model.commands));
    end
    if (ring_status !== status) begin
      fail($sformatf("%s: ring status %h, core status %h", when, ring_status, status));
    end
  endtask

  // COMMAND AROUND A RESET
  // Trial figures, in ring_clk cycles of byte 3 after the reset's end (the ring reset's for
  // both resets), over every trial of a kind.
  typedef struct {
    int  trials;
    int  before_dropped;                       // byte 3 before the reset fell
    int  before_executed;
    int  dropped;
    int  executed;
    real latest_dropped;                       // dropped after the end
    real earliest_executed;                    // executed after the end
    real image_min;                            // reset end to the core's first image
    real image_max;
  } figures_t;

  figures_t figures [3];

  function automatic void clear_figures();
    for (int kind = 0; kind < 3; kind++) begin
      figures[kind] = '{0, 0, 0, 0, 0, -1.0e9, 1.0e9, 1.0e9, -1.0e9};
    end
  endfunction

  int trial_count = 0;
  int sweep_value = 1;

  task automatic command_trial(input reset_kind_t kind, input int length, input realtime delta, input int position);
    int          bit_index;
    int          cmd_edge;
    int          sweep_edge;
    int          horizon;
    realtime     fall;
    realtime     rise;
    realtime     byte3;
    cfg_image_t  start_image;
    cfg_image_t  at_end;
    bit          handled;
    int          expected_min;
    int          expected_max;
    real         after_end;
    real         end_time;
    string       zone;

    // Set-up, with a fresh REF so that the ring image is never zero
    idle(draw(7));
    write_register(REG_REF, 16'(1 + draw(4095)));
    check_settled($sformatf("before trial %0d", trial_count));
    clear_pulses();
    start_image = model;

    bit_index = trial_count % COMMANDS;
    trial_count++;
    cmd_edge = FALL_EDGE + position;
    sweep_edge = FALL_EDGE + length;
    if (sweep_edge >= cmd_edge - 3 && sweep_edge - 3 <= cmd_edge) sweep_edge = cmd_edge - 4;
    horizon = ((cmd_edge > sweep_edge) ? cmd_edge : sweep_edge) + 8;

    clear_schedule();
    place_frame(cmd_edge - 3, 1'b0, REG_CMD, 16'(1 << bit_index));
    if (kind == CORE_RESET) place_frame(sweep_edge - 3, 1'b0, REG_SWEEP, 16'(sweep_value));

    @(negedge ring_clk);
    schedule_start = $realtime + RING_PERIOD / 2.0;
    fall = edge_time(FALL_EDGE) + delta;
    rise = fall + length * RING_PERIOD;
    byte3 = edge_time(cmd_edge);
    fork
      reset_pulse(kind, fall, rise - fall);
      run_schedule(horizon);
      if (kind != RING_RESET) watch_core_image(kind == CORE_RESET);
      if (kind == RING_RESET) watch_reset_image();
    join

    // Ring image as the rules give it
    end_time = (kind == CORE_RESET) ? core_end : ring_end;
    model = start_image;
    if (kind == CORE_RESET) begin
      model_write(REG_SWEEP, 16'(sweep_value));
      at_end = model;
      handled = 1'b1;
      model_write(REG_CMD, 16'(1 << bit_index));
      if (byte3 < core_end) at_end = model;
    end else begin
      handled = byte3 < fall || byte3 - 3 * RING_PERIOD > ring_end;
      if (byte3 < fall && handled) model_write(REG_CMD, 16'(1 << bit_index));
      model = '0;
      if (byte3 > fall && handled) model_write(REG_CMD, 16'(1 << bit_index));
    end
    sweep_value++;
    check_settled($sformatf("trial %0d", trial_count));

    after_end = (byte3 - end_time) / RING_PERIOD;
    if (!handled) begin
      zone = "in the ring reset";
      expected_min = 0;
      expected_max = 0;
    end else if (byte3 < fall) begin
      zone = "before the reset";
      expected_min = 0;
      expected_max = 1;
    end else if (kind == RING_RESET) begin
      zone = "after the ring reset";
      expected_min = 1;
      expected_max = 1;
    end else if (byte3 < core_end) begin
      zone = "in the core reset";
      expected_min = 0;
      expected_max = 0;
    end else if (after_end < ((kind == CORE_RESET) ? CORE_WINDOW : BOTH_WINDOW)) begin
      zone = "inside the window";
      expected_min = 0;
      expected_max = 1;
    end else begin
      zone = "after the window";
      expected_min = 1;
      expected_max = 1;
    end

    // Command pulses
    for (int i = 0; i < COMMANDS; i++) begin
      int low;
      int high;
      low = (i == bit_index) ? expected_min : 0;
      high = (i == bit_index) ? expected_max : 0;
      if (pulses[i] < low || pulses[i] > high) begin
        fail($sformatf("command %0d pulsed %0d times, byte 3 %.2f cycles after the reset fell, %.2f after its end (%s)",
                       i, pulses[i], (byte3 - fall) / RING_PERIOD, after_end, zone));
      end
    end

    // Figures
    figures[kind].trials++;
    if (handled && byte3 < fall) begin
      if (pulses[bit_index] == 0) figures[kind].before_dropped++;
      else figures[kind].before_executed++;
    end else if (handled) begin
      if (pulses[bit_index] == 0) begin
        figures[kind].dropped++;
        if (byte3 > end_time && after_end > figures[kind].latest_dropped) figures[kind].latest_dropped = after_end;
      end else begin
        figures[kind].executed++;
        if (after_end < figures[kind].earliest_executed) figures[kind].earliest_executed = after_end;
      end
    end

    // First image after a core reset: on time, holding every write made before the reset
    // ended, and only setting the counter references
    if (kind != RING_RESET) begin
      realtime arrival;
      real     delay;
      arrival = (kind == CORE_RESET) ? image_time : capture_time;
      delay = (arrival - end_time) / RING_PERIOD;
      if (arrival < 0.0 || delay > IMAGE_LIMIT) begin
        fail($sformatf("first image %.2f cycles after the reset ended", delay));
      end else begin
        if (delay < figures[kind].image_min) figures[kind].image_min = delay;
        if (delay > figures[kind].image_max) figures[kind].image_max = delay;
      end
      if (kind == CORE_RESET && image_time >= 0.0) begin
        if (settings(image) !== settings(at_end)) begin
          fail($sformatf("first image %h lacks writes made before the reset ended, %h", settings(image),
                         settings(at_end)));
        end
        if (image.commands !== at_end.commands && (byte3 < core_end || image.commands !== model.commands)) begin
          fail($sformatf("first image counters %h, expected %h (byte 3 %.2f cycles after the reset ended)",
                         image.commands, at_end.commands, after_end));
        end
        if (done_after_image !== image.commands) begin
          fail($sformatf("CMD_DONE %h after the first image, which holds %h", done_after_image, image.commands));
        end
      end
    end

    if (kind == RING_RESET) begin
      real delay;
      delay = (reset_image_time - ring_end) / RING_PERIOD;
      if (reset_image_time < 0.0 || delay > IMAGE_LIMIT) begin
        fail($sformatf("reset image %.2f cycles after the ring reset ended", delay));
      end else begin
        if (delay < figures[kind].image_min) figures[kind].image_min = delay;
        if (delay > figures[kind].image_max) figures[kind].image_max = delay;
      end
    end
  endtask

  // Byte 3 steps by one cycle from 2 cycles before the fall to 20 cycles after the end,
  // and the fall moves through the ring cycle in sixths, so byte 3 lands at every sixth
  // of a cycle from the fall.
  task automatic command_sweep(input reset_kind_t kind, input section_t sweep, input string kind_name);
    realtime deltas [6];
    int      lengths [2];
    deltas = '{3.1, 9.7, 16.3, 22.9, 29.5, 36.1};
    lengths = '{RESET_CYCLES, RESET_CYCLES + 5};
    begin_test(sweep, kind_name);
    foreach (lengths[l]) begin
      foreach (deltas[d]) begin
        for (int position = -2; position <= lengths[l] + 3 + 20; position++) begin
          command_trial(kind, lengths[l], deltas[d], position);
        end
      end
    end
  endtask

  task automatic report_sweep(input reset_kind_t kind, input section_t sweep, input string kind_name,
                              input string end_name);
    figures_t f;
    string    latest;
    f = figures[kind];
    latest = (f.latest_dropped < -1.0e8) ? "none" : $sformatf("%.2f", f.latest_dropped);
    $display("%s, %s: %0d trials, %0d errors; byte 3 before the fall: %0d dropped, %0d executed; after it: %0d dropped, %0d executed",
             name, kind_name, f.trials, section_errors[sweep], f.before_dropped, f.before_executed, f.dropped,
             f.executed);
    $display("%s, %s: latest dropped %s, earliest executed %.2f cycles after %s; %s %.2f to %.2f cycles after it",
             name, kind_name, latest, f.earliest_executed, end_name,
             (kind == RING_RESET) ? "reset image" : "first image", f.image_min, f.image_max);
  endtask

  // STATUS AFTER A RING RESET
  real status_image_min = 1.0e9;
  real status_image_max = -1.0e9;
  int  status_reads = 0;
  int  status_zero_reads = 0;

  task automatic check_read(input logic [6:0] address, input logic [15:0] value, input realtime byte1,
                            input bit zero_allowed);
    status_reads++;
    if (value == 16'd0 && zero_allowed) begin
      status_zero_reads++;
    end else if (!held_recently(address, value, byte1)) begin
      fail($sformatf("read of register %h returns %h, not held by the core in the %0d cycles before byte 1",
                     address, value, IMAGE_LIMIT));
    end
  endtask

  task automatic status_trial(input int length, input realtime delta);
    int      reads;
    realtime fall;
    int      first;

    // The reset ends on edge FALL_EDGE + length + 2, and the first frame that it allows
    // starts on the edge after it.
    reads = 24;
    first = FALL_EDGE + length + 3;
    clear_schedule();
    for (int r = 0; r < reads; r++) begin
      place_frame(first + 4 * r, 1'b1, (r % 2 == 0) ? REG_SPECTRA : REG_STATUS, 16'(draw(1 << 16)));
    end

    @(negedge ring_clk);
    schedule_start = $realtime + RING_PERIOD / 2.0;
    fall = edge_time(FALL_EDGE) + delta;
    fork
      reset_pulse(RING_RESET, fall, length * RING_PERIOD);
      run_schedule(first + 4 * reads + 1);
      watch_status_image();
    join
    model = '0;

    if (ring_end < edge_time(first - 1) - 0.5 || ring_end > edge_time(first - 1) + 0.5) begin
      fail($sformatf("the ring reset ended %.2f cycles before the first read", (edge_time(first) - ring_end) / RING_PERIOD));
    end
    if (status_image_time < 0.0 || (status_image_time - ring_end) / RING_PERIOD > IMAGE_LIMIT) begin
      fail($sformatf("first status image %.2f cycles after the ring reset ended", (status_image_time - ring_end) / RING_PERIOD));
    end else begin
      real delay;
      delay = (status_image_time - ring_end) / RING_PERIOD;
      if (delay < status_image_min) status_image_min = delay;
      if (delay > status_image_max) status_image_max = delay;
      if (!held_recently(REG_SPECTRA, status_image.spectra, status_image_time)
          || !held_recently(REG_STATUS, {8'd0, status_field(status_image)}, status_image_time)) begin
        fail($sformatf("first status image after the ring reset holds SPECTRA %0d, which the core left %0d steps before",
                       status_image.spectra, status_step - status_image.spectra));
      end
    end

    for (int r = 0; r < reads; r++) begin
      int          byte0;
      logic [15:0] value;
      byte0 = first + 4 * r;
      value = {outputs[byte0 + 2], outputs[byte0 + 3]};
      check_read((r % 2 == 0) ? REG_SPECTRA : REG_STATUS, value, edge_time(byte0 + 1),
                 status_image_time < 0.0 || edge_time(byte0 + 1) <= status_image_time);
    end
  endtask

  // SEQUENCE
  initial begin
    int fall_count;
    int status_lengths [6];
    status_lengths = '{130, 137, 200, 263, 331, 400};
    clear_figures();
    model = '0;
    #(RESET_CYCLES * RING_PERIOD + 3.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_core_rst_n);
    idle(SETTLE_CYCLES);

    // Status reads without a reset
    begin_test(STEADY, "status reads");
    status_running = 1'b1;
    for (int r = 0; r < 200; r++) begin
      logic [15:0] value;
      logic [6:0]  address;
      realtime     byte1;
      address = (r % 2 == 0) ? REG_SPECTRA : REG_STATUS;
      send_frame(1'b1, address, 16'(draw(1 << 16)), value, byte1);
      check_read(address, value, byte1, 1'b0);
      idle(draw(3));
    end
    status_running = 1'b0;

    command_sweep(CORE_RESET, CORE_SWEEP, "core reset");
    command_sweep(BOTH_RESETS, BOTH_SWEEP, "both resets");
    command_sweep(RING_RESET, RING_SWEEP, "ring reset");

    begin_test(STATUS_SWEEP, "status after a ring reset");
    status_running = 1'b1;
    foreach (status_lengths[l]) begin
      for (int phase = 0; phase < 3; phase++) begin
        status_trial(status_lengths[l], 2.7 + 13.1 * phase);
        idle(draw(200));
      end
    end
    status_running = 1'b0;
    check_settled("after the status trials");

    report_sweep(CORE_RESET, CORE_SWEEP, "core reset", "the core reset's end");
    report_sweep(BOTH_RESETS, BOTH_SWEEP, "both resets", "the ring reset's end");
    report_sweep(RING_RESET, RING_SWEEP, "ring reset", "the ring reset's end");
    $display("%s, status: %0d reads, %0d errors without a reset and %0d after ring resets; %0d zero before the first status image, %.2f to %.2f cycles after the ring reset's end",
             name, status_reads, section_errors[STEADY], section_errors[STATUS_SWEEP], status_zero_reads,
             status_image_min, status_image_max);
    fall_count = 0;
    foreach (fall_phases[i]) fall_count += fall_phases[i];
    $display("%s: resets fell in %0d of 10 tenths of the clk period; %0d errors", name, fall_count, errors);
    done = 1'b1;
  end

endmodule

module psm_crossing_tb;

  localparam int CASES = 4;

  logic [CASES-1:0] done;
  int               errors [CASES];

  psm_crossing_case #(.NODE(8'h2C), .CLK_HALF(9.765625 / 2.0), .CLK_DELAY(0.0), .SEED(11)) u_case0 (
    .done(done[0]), .errors(errors[0])
  );
  psm_crossing_case #(.NODE(8'hD3), .CLK_HALF(9.765625 / 2.0), .CLK_DELAY(6.3), .SEED(12)) u_case1 (
    .done(done[1]), .errors(errors[1])
  );
  psm_crossing_case #(.NODE(8'h2C), .CLK_HALF(1000.0 / 122.88 / 2.0), .CLK_DELAY(1.7), .SEED(13)) u_case2 (
    .done(done[2]), .errors(errors[2])
  );
  psm_crossing_case #(.NODE(8'hD3), .CLK_HALF(1000.0 / 122.88 / 2.0), .CLK_DELAY(5.3), .SEED(14)) u_case3 (
    .done(done[3]), .errors(errors[3])
  );

  initial begin
    int total;
    wait (&done);
    total = 0;
    for (int i = 0; i < CASES; i++) total += errors[i];
    if (total == 0) begin
      $display("UNIT PASS: crossing resets");
    end else begin
      $display("UNIT FAIL: crossing resets, %0d errors", total);
      $error("crossing bench failed");
    end
    $finish;
  end

  initial begin
    #(100ms);
    $display("UNIT FAIL: crossing resets, watchdog");
    $error("crossing bench watchdog");
    $finish;
  end

endmodule
