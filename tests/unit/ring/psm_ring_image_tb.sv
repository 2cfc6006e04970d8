`timescale 1ns/1ps

// Unit testbench of the configuration registers, from ring writes to read-back and the core image.
module psm_ring_image_tb;
  import psm_pkg::*;

  localparam logic [7:0] NODE = 8'h2C;
  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime LATENCY = 16 * RING_PERIOD;   // write to core image, at most
  localparam int RESET_CYCLES = 8;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic core_rst_n;
  logic ring_core_rst_n;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(7.1);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  psm_reset_sync u_core_reset_sync (
    .clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n)
  );

  psm_reset_sync u_ring_reset_sync (
    .clk(ring_clk), .rst_in_n(ring_rst_n), .scan_mode(1'b0), .rst_out_n(ring_core_rst_n)
  );

  // DESIGN UNDER TEST
  logic [7:0]               in_data = '0;
  logic                     in_frame = 1'b0;
  logic [7:0]               out_data;
  logic                     out_frame;
  cfg_image_t               ring_cfg;
  status_image_t            ring_status;
  cfg_image_t               cfg;
  logic [COMMANDS-1:0]      command;
  logic [COMMANDS-1:0][2:0] commands_done;
  status_image_t            status;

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
    status = '0;
    status.commands_done = commands_done;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  // REGISTER MODEL
  // The bench writes no CMD, so the command counters stay at zero.
  cfg_image_t model = '0;

  localparam int CONFIG_REGISTERS = 19;

  function automatic logic [6:0] config_register(input int index);
    case (index)
      0: return REG_REF;
      1: return REG_DECAY;
      2: return REG_SWEEP;
      default: return 7'(REG_MASK0 + index - 3);
    endcase
  endfunction

  function automatic void model_write(input logic [6:0] address, input logic [15:0] value);
    case (address)
      REG_REF: model.ref_level = value[11:0];
      REG_DECAY: model.decay_shift = value[2:0];
      REG_SWEEP: model.sweep_interval = value;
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

  // Registers that the core drives are not read here.
  function automatic logic [15:0] model_read(input logic [6:0] address);
    mask_cfg_t mask;
    mask = model.masks[address[3:2]];
    case (address)
      REG_ID: return ID_VALUE;
      REG_REF: return {4'd0, model.ref_level};
      REG_DECAY: return {13'd0, model.decay_shift};
      REG_SWEEP: return model.sweep_interval;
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
  // Bytes change on the falling edge. Each rising edge takes the byte on the inputs and
  // its expected output, which is the byte itself unless the driver gave another, and the
  // outputs are compared at the next falling edge, in every cycle after the ring reset.
  logic [7:0] driven_expect = '0;
  bit         driven_replace = 1'b0;
  logic [7:0] expected_data = '0;
  logic       expected_frame = 1'b0;
  bit         ring_checking = 1'b0;
  int         bytes_checked = 0;
  string      frame_name = "";
  string      driven_frame = "";
  string      expected_frame_name = "";

  always @(posedge ring_clk) begin
    expected_data = driven_replace ? driven_expect : in_data;
    expected_frame = in_frame;
    expected_frame_name = driven_replace ? driven_frame : "a held byte";
    driven_replace = 1'b0;
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      bytes_checked++;
      if (out_data !== expected_data || out_frame !== expected_frame) begin
        fail($sformatf("ring_out %h/%b, expected %h/%b, in frame %s", out_data, out_frame, expected_data,
                       expected_frame, expected_frame_name));
      end
    end
  end

  task automatic ring_byte(input logic [7:0] data, input logic frame_start, input logic [7:0] expected);
    @(negedge ring_clk);
    in_data = data;
    in_frame = frame_start;
    driven_expect = expected;
    driven_replace = 1'b1;
    driven_frame = frame_name;
  endtask

  task automatic idle(input int cycles);
    frame_name = "idle";
    repeat (cycles) begin
      logic [7:0] noise;
      noise = 8'($urandom);
      ring_byte(noise, 1'b0, noise);
    end
  endtask

  // CORE IMAGE CHECK
  // Every image that the ring side has held is kept with the time of the write that made
  // it. In every clk cycle the core must show one of them, never an older one than
  // before, and none older than the newest write that arrived LATENCY or more ago.
  // Differences are printed as seen/expected.
  cfg_image_t images [$];
  realtime    written_at [$];
  int         core_index = 0;
  bit         core_checking = 1'b0;
  int         core_cycles_checked = 0;
  bit         core_mismatch = 1'b0;
  realtime    last_clk_edge = 0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
  end

  always @(negedge clk) begin
    if (core_checking) begin
      cfg_image_t seen;
      int         oldest;
      int         found;
      seen = cfg;
      seen.fresh = 1'b0;
      oldest = core_index;
      for (int k = core_index; k < images.size(); k++) begin
        if (last_clk_edge - written_at[k] >= LATENCY) begin
          oldest = k;
        end
      end
      found = -1;
      for (int k = oldest; k < images.size() && found < 0; k++) begin
        if (seen === images[k]) begin
          found = k;
        end
      end
      // A mismatch is reported once, and again only after the images have agreed.
      core_cycles_checked++;
      if (found < 0 && !core_mismatch) begin
        fail($sformatf("core image is none of the ring images since write %0d, against the newest:%s",
                       oldest, image_difference(seen, images[images.size() - 1])));
      end
      core_mismatch = found < 0;
      if (found >= 0) begin
        core_index = found;
      end
      if (command !== '0) begin
        fail($sformatf("command %b with no CMD write", command));
      end
    end
  end

  function automatic string image_difference(input cfg_image_t seen, input cfg_image_t expected);
    string text;
    text = "";
    if (seen.ref_level !== expected.ref_level) begin
      text = {text, $sformatf(" REF %h/%h", seen.ref_level, expected.ref_level)};
    end
    if (seen.decay_shift !== expected.decay_shift) begin
      text = {text, $sformatf(" DECAY %h/%h", seen.decay_shift, expected.decay_shift)};
    end
    if (seen.sweep_interval !== expected.sweep_interval) begin
      text = {text, $sformatf(" SWEEP %h/%h", seen.sweep_interval, expected.sweep_interval)};
    end
    if (seen.commands !== expected.commands) begin
      text = {text, $sformatf(" CMD %h/%h", seen.commands, expected.commands)};
    end
    for (int n = 0; n < 4; n++) begin
      mask_cfg_t a;
      mask_cfg_t b;
      a = seen.masks[n];
      b = expected.masks[n];
      if (a.bin_lo !== b.bin_lo) text = {text, $sformatf(" mask %0d bin_lo %h/%h", n, a.bin_lo, b.bin_lo)};
      if (a.bin_hi !== b.bin_hi) text = {text, $sformatf(" mask %0d bin_hi %h/%h", n, a.bin_hi, b.bin_hi)};
      if (a.row_lo !== b.row_lo) text = {text, $sformatf(" mask %0d row_lo %h/%h", n, a.row_lo, b.row_lo)};
      if (a.row_hi !== b.row_hi) text = {text, $sformatf(" mask %0d row_hi %h/%h", n, a.row_hi, b.row_hi)};
      if (a.threshold !== b.threshold) begin
        text = {text, $sformatf(" mask %0d threshold %h/%h", n, a.threshold, b.threshold)};
      end
      if (a.enable !== b.enable) text = {text, $sformatf(" mask %0d enable %b/%b", n, a.enable, b.enable)};
    end
    return text;
  endfunction

  task automatic record_image();
    cfg_image_t image;
    image = model;
    image.fresh = 1'b0;
    images.push_back(image);
    written_at.push_back($realtime + RING_PERIOD / 2.0);
  endtask

  // FRAMES
  int reads_checked = 0;

  task automatic frame(input logic [7:0] node, input logic read, input logic [6:0] address,
                       input logic [15:0] data);
    logic        ours;
    logic [15:0] value;
    ours = node == NODE;
    frame_name = $sformatf("node %h read %b register %h data %h", node, read, address, data);
    ring_byte(node, 1'b1, node);
    value = model_read(address);
    ring_byte({read, address}, 1'b0, {read, address});
    ring_byte(data[15:8], 1'b0, (ours && read) ? value[15:8] : data[15:8]);
    ring_byte(data[7:0], 1'b0, (ours && read) ? value[7:0] : data[7:0]);
    if (ours && read) begin
      reads_checked++;
    end
    if (ours && !read) begin
      model_write(address, data);
      record_image();
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    frame(NODE, 1'b0, address, data);
  endtask

  task automatic read_register(input logic [6:0] address);
    frame(NODE, 1'b1, address, 16'($urandom));
  endtask

  task automatic read_all();
    for (int index = 0; index < CONFIG_REGISTERS; index++) begin
      read_register(config_register(index));
    end
  endtask

  // The core image must equal the ring's once the last write has had time to cross.
  task automatic settle_and_compare(input string name);
    cfg_image_t seen;
    cfg_image_t expected;
    idle(int'(LATENCY / RING_PERIOD) + 1);
    seen = cfg;
    seen.fresh = 1'b0;
    expected = model;
    expected.fresh = 1'b0;
    if (seen !== expected) begin
      fail($sformatf("%s: core image differs:%s", name, image_difference(seen, expected)));
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    read_register(REG_ID);
    read_all();
    for (int address = 9; address < 16; address++) begin
      read_register(7'(address));
    end
    for (int r = 0; r < 16; r++) begin
      read_register(7'($urandom_range(32, 127)));
    end
    settle_and_compare("reset values");
  endtask

  // Each register is written in turn, in a new order every round, and after every write
  // all of them are read back, so a write that moves any other register shows. The
  // rounds write all ones, all zeros, alternating bits and random values.
  task automatic test_walk(input int rounds);
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hAAAA, 16'h5555};
    for (int round = 0; round < rounds; round++) begin
      int order [CONFIG_REGISTERS];
      foreach (order[i]) begin
        order[i] = i;
      end
      order.shuffle();
      foreach (order[i]) begin
        logic [15:0] value;
        value = round < 4 ? patterns[round] : 16'($urandom);
        write_register(config_register(order[i]), value);
        read_all();
      end
      settle_and_compare($sformatf("walk round %0d", round));
    end
  endtask

  // Writes, reads and other nodes' frames with no idle byte between them, writes to
  // read-only and unlisted registers among them.
  task automatic test_traffic(input int frames);
    for (int i = 0; i < frames; i++) begin
      case ($urandom_range(9))
        0, 1, 2, 3: write_register(config_register($urandom_range(CONFIG_REGISTERS - 1)), 16'($urandom));
        4, 5: read_register(config_register($urandom_range(CONFIG_REGISTERS - 1)));
        6: read_register($urandom_range(1) ? 7'($urandom_range(9, 15)) : 7'($urandom_range(32, 127)));
        7: begin
          case ($urandom_range(2))
            0: write_register(REG_ID, 16'($urandom));
            1: write_register(7'($urandom_range(5, 15)), 16'($urandom));
            default: write_register(7'($urandom_range(32, 127)), 16'($urandom));
          endcase
        end
        8: frame(8'($urandom_range(0, 8'h2B)), 1'($urandom), 7'($urandom), 16'($urandom));
        default: idle($urandom_range(1, 3));
      endcase
    end
    read_all();
    settle_and_compare("traffic");
  endtask

  // SEQUENCE
  initial begin
    #(3.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_core_rst_n && core_rst_n);
    idle(2);
    ring_checking = 1'b1;
    images.push_back(model);
    written_at.push_back($realtime);
    idle(int'(LATENCY / RING_PERIOD) + 2);
    core_checking = 1'b1;

    test_reset_values();
    test_walk(8);
    test_traffic(600);

    $display("%0d ring bytes, %0d reads and %0d core cycles checked, %0d images", bytes_checked,
             reads_checked, core_cycles_checked, images.size());
    if (errors == 0) begin
      $display("UNIT PASS: configuration registers");
    end else begin
      $display("UNIT FAIL: configuration registers, %0d errors", errors);
      $error("the configuration registers differ from the model");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("UNIT FAIL: configuration registers, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
