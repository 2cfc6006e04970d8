`timescale 1ns/1ps

module psm_ingest_tb;
  import psm_pkg::*;

  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam realtime RESET_LENGTH = 8 * 40.0;  // minimum length, 8 ring_clk cycles
  localparam int BLOCK = 256;
  localparam int TOLERANCE = 30;                // clk cycles either side of the grid
  localparam int GRID_START = TOLERANCE + 4;    // grid cycle of sample 0, counted from the strobe start
  localparam int STEADY_FRAME = 2;              // first frame of the steady state
  localparam int DRAIN_CYCLES = 1600;
  localparam int REPORT_LIMIT = 20;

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
  int    errors = 0;
  int    pattern_errors = 0;
  string pattern = "reset";

  task automatic fail(input string message);
    errors++;
    pattern_errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t ERROR %s: %s", $realtime, pattern, message);
    end
  endtask

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      reverse9[i] = value[8 - i];
    end
  endfunction

  // RANDOM DRAWS
  // A local xorshift keeps the strobe patterns the same in both simulators.
  logic [31:0] random_state = 32'h1;

  function automatic int draw(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // SAMPLES IN AND POINTS OUT
  // Both are taken on the rising edge. Sample k after the reset is the k-th edge with
  // smp_valid high, and point j of frame g must be sample 256 g + bitrev9(j).
  logic [2*SMP_WIDTH-1:0] taken [$];
  longint                 taken_cycle [$];
  longint                 cycle = 0;
  int                     frames;
  int                     point;
  int                     points_checked;
  int                     points_wrong;
  int                     overruns;
  longint                 first_cycle;
  longint                 last_cycle;
  int                     latency_first [STEADY_FRAME];
  int                     latency_min;
  int                     latency_max;
  int                     frames_with_gaps;
  int                     frame_gap_min;
  int                     frame_gap_max;

  task automatic clear_record();
    taken.delete();
    taken_cycle.delete();
    frames = 0;
    point = 0;
    points_checked = 0;
    points_wrong = 0;
    overruns = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    frames_with_gaps = 0;
    frame_gap_min = 1 << 30;
    frame_gap_max = -1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      clear_record();
    end else begin
      if (smp_valid) begin
        taken.push_back({smp_i, smp_q});
        taken_cycle.push_back(cycle);
      end

      if (overrun_event !== 1'b0) begin
        overruns++;
        if (overruns == 1) begin
          fail($sformatf("overrun_event %b after %0d samples", overrun_event, taken.size()));
        end
      end

      if (pt_valid === 1'b1) begin
        int index;
        index = BLOCK * frames + int'(reverse9(9'(point)));
        if (pt_first !== (point == 0)) begin
          fail($sformatf("pt_first %b at frame %0d point %0d", pt_first, frames, point));
        end
        if (index >= taken.size()) begin
          points_wrong++;
          fail($sformatf("frame %0d point %0d out before its sample %0d was taken", frames, point, index));
        end else if ({pt_re, pt_im} !== taken[index]) begin
          points_wrong++;
          if (points_wrong <= 3) begin
            fail($sformatf("frame %0d point %0d is %h, sample %0d is %h", frames, point, {pt_re, pt_im}, index,
                           taken[index]));
          end
        end
        points_checked++;

        if (point == 0) begin
          int latency;
          latency = int'(cycle - taken_cycle[BLOCK * frames]);
          if (frames < STEADY_FRAME) begin
            latency_first[frames] = latency;
          end else begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (cycle - last_cycle - 1 < frame_gap_min) frame_gap_min = int'(cycle - last_cycle - 1);
            if (cycle - last_cycle - 1 > frame_gap_max) frame_gap_max = int'(cycle - last_cycle - 1);
          end
          first_cycle = cycle;
        end

        point++;
        if (point == FFT_POINTS) begin
          if (frames >= STEADY_FRAME && cycle - first_cycle != FFT_POINTS - 1) begin
            frames_with_gaps++;
          end
          last_cycle = cycle;
          point = 0;
          frames++;
        end
      end else if (pt_valid !== 1'b0) begin
        fail($sformatf("pt_valid %b", pt_valid));
      end
    end
  end

  // STROBE
  // Sample n is due at grid cycle GRID_START + 2n plus the pattern's offset, or on the
  // cycle after the previous sample if that is later. Between samples the data inputs
  // carry noise.
  typedef enum int {REGULAR, LATE_EARLY, SEGMENTS, WALK} strobe_t;

  int offset_min;
  int offset_max;

  task automatic idle_cycle();
    @(negedge clk);
    smp_valid = 1'b0;
    {smp_i, smp_q} = 24'(draw(1 << 24));
  endtask

  task automatic run_strobe(input strobe_t kind, input int samples, input int amplitude, input int segment);
    int tick;
    int due_last;
    int offset;
    int segment_left;
    tick = 0;
    due_last = -1;
    offset = (kind == REGULAR || kind == WALK) ? 0 : amplitude;
    segment_left = 300 + draw(801);
    offset_min = 1 << 30;
    offset_max = -(1 << 30);

    for (int n = 0; n < samples; n++) begin
      int due;
      case (kind)
        LATE_EARLY: offset = ((n / segment) % 2 == 0) ? amplitude : -amplitude;
        SEGMENTS: begin
          if (segment_left == 0) begin
            offset = -offset;
            segment_left = 300 + draw(801);
          end
          segment_left--;
        end
        WALK: begin
          offset = offset + draw(5) - 2;
          if (offset > amplitude) offset = amplitude;
          if (offset < -amplitude) offset = -amplitude;
        end
        default: offset = 0;
      endcase
      due = GRID_START + 2 * n + offset;
      if (due <= due_last) due = due_last + 1;
      if (due - GRID_START - 2 * n < offset_min) offset_min = due - GRID_START - 2 * n;
      if (due - GRID_START - 2 * n > offset_max) offset_max = due - GRID_START - 2 * n;
      while (tick < due) begin
        idle_cycle();
        tick++;
      end
      @(negedge clk);
      smp_valid = 1'b1;
      {smp_i, smp_q} = 24'(n * 7919) ^ 24'h5A5A5A;
      tick++;
      due_last = due;
    end
    if (offset_min < -TOLERANCE || offset_max > TOLERANCE) begin
      fail($sformatf("strobe left the tolerance, %0d to %0d cycles", offset_min, offset_max));
    end
    repeat (DRAIN_CYCLES) idle_cycle();
  endtask

  // PATTERNS
  task automatic core_reset();
    @(negedge clk);
    smp_valid = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait (core_rst_n);
    repeat (3) idle_cycle();
  endtask

  task automatic run_pattern(input string name, input strobe_t kind, input int samples, input int amplitude,
                             input int segment, input logic [31:0] seed);
    int    frames_expected;
    string verdict;
    pattern = name;
    pattern_errors = 0;
    random_state = seed;
    core_reset();
    run_strobe(kind, samples, amplitude, segment);
    frames_expected = samples / BLOCK - 1;
    if (frames != frames_expected) begin
      fail($sformatf("%0d frames out, %0d expected", frames, frames_expected));
    end
    verdict = pattern_errors == 0 ? "pass" : "FAIL";
    $display("%s: %0d samples %0d to %0d cycles from the grid, %0d frames, %0d points checked, %0d wrong, %0d overruns, %s",
             name, samples, offset_min, offset_max, frames, points_checked, points_wrong, overruns, verdict);
  endtask

  // SEQUENCE
  initial begin
    string continuity;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    run_pattern("regular strobe", REGULAR, 24 * BLOCK, 0, 0, 32'h1);
    $display("regular strobe: pt_first of frame g %0d to %0d cycles after the strobe of sample 0 of block g (frames %0d on), frame 0 %0d, frame 1 %0d",
             latency_min, latency_max, STEADY_FRAME, latency_first[0], latency_first[1]);
    continuity = frames_with_gaps == 0 ? "continuous" : "not continuous";
    $display("regular strobe: pt_valid %s within frames %0d on (%0d with a gap), %0d to %0d cycles between frames",
             continuity, STEADY_FRAME, frames_with_gaps, frame_gap_min, frame_gap_max);

    run_pattern("12 samples late then 12 early every 700", LATE_EARLY, 7000, 24, 700, 32'h2);
    run_pattern("15 samples late then 15 early every 300 to 1100", SEGMENTS, 16000, 30, 0, 32'h3);
    run_pattern("random walk within 15 samples", WALK, 16000, 30, 0, 32'h4);

    if (errors == 0) begin
      $display("UNIT PASS: ingest");
    end else begin
      $display("UNIT FAIL: ingest, %0d errors", errors);
      $error("ingest bench failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("UNIT FAIL: ingest, watchdog in %s", pattern);
    $error("ingest bench watchdog");
    $finish;
  end

endmodule
