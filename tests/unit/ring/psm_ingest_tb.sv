`timescale 1ns/1ps

// Unit testbench of the sample ingest and the overlap buffer.
module psm_ingest_tb;
  import psm_pkg::*;

  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam int WINDOW_FIRST = 962;           // frame start window, cycles after the first write of block g
  localparam int WINDOW_LAST = 1023;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;

  always #(CLK_HALF) clk = !clk;

  psm_reset_sync u_core_reset_sync (
    .clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n)
  );

  // DESIGN UNDER TEST
  logic                 smp_valid = 1'b0;
  logic [SMP_WIDTH-1:0] smp_i = '0;
  logic [SMP_WIDTH-1:0] smp_q = '0;
  logic                 pt_valid;
  logic                 pt_first;
  logic [SMP_WIDTH-1:0] pt_re;
  logic [SMP_WIDTH-1:0] pt_im;
  logic                 overrun_event;

  psm_ingest u_ingest (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .scan_mode(1'b0),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q),
    .pt_valid(pt_valid), .pt_first(pt_first), .pt_re(pt_re), .pt_im(pt_im),
    .overrun_event(overrun_event)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      reverse9[i] = value[8 - i];
    end
  endfunction

  // WRITTEN SAMPLES
  // A sample taken at edge n is dropped exactly when overrun_event is high after
  // edge n+2. The samples kept, in order, are what the frames must contain.
  logic [23:0] written [$];
  logic [24:0] taken [3];                      // valid and data taken at the last three edges
  longint      edge_count = 0;
  int          dropped_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (!core_rst_n) begin
      written.delete();
      taken[0] = '0;
      taken[1] = '0;
      taken[2] = '0;
    end else begin
      if (taken[1][24]) begin
        if (overrun_event) begin
          dropped_count++;
        end else begin
          written.push_back(taken[1][23:0]);
        end
      end else if (overrun_event) begin
        fail("overrun_event without a sample");
      end
      taken[1] = taken[0];
      taken[0] = {smp_valid, smp_i, smp_q};
    end
  end

  // POINT CHECK
  int frame_count = 0;
  int point_count = 0;
  int points_checked = 0;
  int stall_cycles = 0;                        // cycles without a point inside a frame

  always @(posedge clk) begin
    if (!core_rst_n) begin
      frame_count = 0;
      point_count = 0;
    end else if (!pt_valid && point_count != 0) begin
      stall_cycles++;
    end else if (pt_valid) begin
      int index;
      index = 256 * frame_count + int'(reverse9(9'(point_count)));
      if (pt_first !== (point_count == 0)) begin
        fail($sformatf("pt_first %b at frame %0d point %0d", pt_first, frame_count, point_count));
      end
      if (index >= written.size()) begin
        fail($sformatf("frame %0d point %0d read before sample %0d was written", frame_count, point_count,
                       index));
      end else if ({pt_re, pt_im} !== written[index]) begin
        fail($sformatf("frame %0d point %0d: %h, expected sample %0d = %h", frame_count, point_count,
                       {pt_re, pt_im}, index, written[index]));
      end
      points_checked++;
      point_count++;
      if (point_count == FFT_POINTS) begin
        point_count = 0;
        frame_count++;
      end
    end
  end

  // FRAME START OFFSET
  // Edges of the buffer's writes and of the read of each frame's point 0.
  longint write_edges [$];
  int     read_frames = 0;
  int     start_min = 1 << 30;
  int     start_max = 0;
  bit     regular_strobe = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_edges.delete();
      read_frames = 0;
    end else begin
      if (u_ingest.write_enable) begin
        write_edges.push_back(edge_count);
      end
      if (u_ingest.read_enable && u_ingest.read_first) begin
        int offset;
        offset = int'(edge_count - write_edges[256 * read_frames]);
        if (regular_strobe) begin
          if (offset < start_min) start_min = offset;
          if (offset > start_max) start_max = offset;
        end
        if (regular_strobe && (offset < WINDOW_FIRST || offset > WINDOW_LAST)) begin
          fail($sformatf("frame %0d starts %0d cycles after its first write", read_frames, offset));
        end
        read_frames++;
      end
    end
  end

  // STROBE
  int  sample_number = 0;
  int  overruns_seen = 0;

  always @(posedge clk) begin
    if (overrun_event) begin
      overruns_seen++;
    end
  end

  task automatic send_sample();
    @(negedge clk);
    smp_valid = 1'b1;
    {smp_i, smp_q} = 24'(sample_number * 7919 + 13);
    sample_number++;
  endtask

  task automatic gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      smp_valid = 1'b0;
      {smp_i, smp_q} = 24'($urandom);
    end
  endtask

  task automatic regular(input int samples);
    for (int i = 0; i < samples; i++) begin
      send_sample();
      gap(1);
    end
  endtask

  // Sample k is sent at cycle 2k + e(k), where e is a random walk kept within the bound.
  task automatic jittered(input int samples, input int bound);
    int error;
    int now;
    error = 0;
    now = 0;
    for (int k = 0; k < samples; k++) begin
      int due;
      error = error + $urandom_range(0, 4) - 2;
      if (error > bound) error = bound;
      if (error < -bound) error = -bound;
      due = 2 * k + error;
      if (due <= now) due = now + 1;
      gap(due - now - 1);
      send_sample();
      now = due;
    end
  endtask

  task automatic burst(input int samples);
    for (int i = 0; i < samples; i++) begin
      send_sample();
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    smp_valid = 1'b0;
    rst_n = 1'b0;
    #(8 * 40.0);
    rst_n = 1'b1;
    sample_number = 0;
  endtask

  task automatic expect_overruns(input string name, input bit wanted);
    if (wanted && overruns_seen == 0) begin
      fail($sformatf("%s: no overrun", name));
    end
    if (!wanted && overruns_seen != 0) begin
      fail($sformatf("%s: %0d overruns", name, overruns_seen));
    end
    $display("%s: %0d frames, %0d points checked, %0d samples dropped, %0d stall cycles", name, frame_count,
             points_checked, dropped_count, stall_cycles);
    overruns_seen = 0;
    stall_cycles = 0;
    dropped_count = 0;
  endtask

  // SEQUENCE
  initial begin
    #(8 * 40.0);
    rst_n = 1'b1;

    // Regular strobe, with the strobe starting in the first cycle after reset
    wait (core_rst_n);
    regular_strobe = 1'b1;
    regular(12 * 256);
    gap(1200);
    regular_strobe = 1'b0;
    if (stall_cycles != 0) fail("regular strobe: frames are not gapless");
    expect_overruns("regular strobe", 1'b0);
    if (frame_count < 10) fail("regular strobe: too few frames");
    $display("frame start %0d to %0d cycles after the first write of its block", start_min, start_max);

    // Bounded jitter
    core_reset();
    regular(100);
    jittered(14 * 256, 14);
    gap(1200);
    expect_overruns("jitter within 14 cycles", 1'b0);
    if (frame_count < 12) fail("jitter within 14 cycles: too few frames");

    // Late samples stall the frame
    core_reset();
    regular(2 * 256 + 500);
    gap(200);
    regular(6 * 256);
    gap(1200);
    if (stall_cycles == 0) fail("late samples: no frame waited");
    expect_overruns("late samples", 1'b0);

    // Samples at every cycle overrun the buffer
    core_reset();
    regular(3 * 256);
    burst(300);
    regular(5 * 256);
    gap(1200);
    expect_overruns("burst of 300 samples", 1'b1);

    // Jitter past the margin
    core_reset();
    regular(2 * 256);
    for (int i = 0; i < 12; i++) begin
      burst(40);
      gap(80);
      regular(200);
    end
    gap(1200);
    expect_overruns("bursts of 40 samples", 1'b1);

    // Reset in mid-frame, then frame 0 again
    regular(300);
    core_reset();
    regular(4 * 256 + 8);
    gap(1200);
    expect_overruns("reset in a frame", 1'b0);
    if (frame_count != 3) fail($sformatf("reset in a frame: %0d frames after reset, expected 3", frame_count));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(10ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
