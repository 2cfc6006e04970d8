// Unit testbench of the FFT, window and magnitude against the data path model's vectors.
`timescale 1ns / 1ps

module psm_datapath_tb;
  import psm_pkg::*;

  localparam int FRAMES = 6;
  localparam int CASES = 2048;
  localparam int TWIDDLES = 8 + 32 + 128 + 512;
  localparam int WATCHDOG = 200000;
  localparam string DIR = "tests/cases/datapath";

  // VECTORS
  logic [23:0] points [FRAMES*512];
  logic [31:0] fft_bins [FRAMES*512];
  logic [31:0] windowed [FRAMES*512];
  logic [19:0] updates [FRAMES*512];
  logic [11:0] frame_ref [1];
  logic [51:0] magnitude_cases [CASES];
  logic [47:0] twiddle_table [TWIDDLES];

  initial begin
    $readmemh({DIR, "/points.hex"}, points);
    $readmemh($sformatf("%s/bins_w%0d.hex", DIR, FFT_WIDTH), fft_bins);
    $readmemh($sformatf("%s/window_w%0d.hex", DIR, FFT_WIDTH), windowed);
    $readmemh($sformatf("%s/updates_w%0d.hex", DIR, FFT_WIDTH), updates);
    $readmemh($sformatf("%s/ref_w%0d.hex", DIR, FFT_WIDTH), frame_ref);
    $readmemh($sformatf("%s/magnitude_w%0d.hex", DIR, FFT_WIDTH), magnitude_cases);
    $readmemh($sformatf("%s/twiddle_w%0d.hex", DIR, FFT_WIDTH), twiddle_table);
  end

  // CLOCK AND RESET
  // The reset passes through the design's own synchronizer and the points through a register,
  // as in the top level. Gated flops then never race stimulus that the bench writes on an edge.
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic rst_n;
  longint cycle = 0;

  always #4.8828125 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  psm_reset_sync u_reset_sync (.clk(clk), .rst_in_n(reset_n), .scan_mode(1'b0), .rst_out_n(rst_n));

  // DESIGN
  logic                 drive_valid = 1'b0;
  logic                 drive_first = 1'b0;
  logic [11:0]          drive_re = '0;
  logic [11:0]          drive_im = '0;
  logic                 pt_valid;
  logic                 pt_first;
  logic [11:0]          pt_re;
  logic [11:0]          pt_im;
  logic                 bin_valid;
  logic [8:0]           bin_index;
  logic [FFT_WIDTH-1:0] bin_re;
  logic [FFT_WIDTH-1:0] bin_im;
  logic                 win_valid;
  logic [8:0]           win_index;
  logic [FFT_WIDTH-1:0] win_re;
  logic [FFT_WIDTH-1:0] win_im;
  logic [11:0]          ref_level;
  logic                 upd_valid;
  logic                 upd_first;
  logic                 upd_last;
  logic [8:0]           upd_bin;
  logic [5:0]           upd_row;

  assign ref_level = frame_ref[0];

  always_ff @(posedge clk) begin
    pt_valid <= drive_valid;
    pt_first <= drive_first;
    pt_re <= drive_re;
    pt_im <= drive_im;
  end

  psm_fft u_fft (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_mode(1'b0),
    .pt_valid(pt_valid), .pt_first(pt_first), .pt_re(pt_re), .pt_im(pt_im),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im)
  );

  psm_window u_window (
    .clk(clk), .rst_n(rst_n),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
    .win_valid(win_valid), .win_index(win_index), .win_re(win_re), .win_im(win_im)
  );

  psm_magnitude u_magnitude (
    .clk(clk), .rst_n(rst_n), .ref_level(ref_level),
    .win_valid(win_valid), .win_index(win_index), .win_re(win_re), .win_im(win_im),
    .upd_valid(upd_valid), .upd_first(upd_first), .upd_last(upd_last),
    .upd_bin(upd_bin), .upd_row(upd_row)
  );

  // A second magnitude unit takes the corner cases directly.
  logic                 case_valid = 1'b0;
  logic [FFT_WIDTH-1:0] case_re = '0;
  logic [FFT_WIDTH-1:0] case_im = '0;
  logic [11:0]          case_ref = '0;
  logic [8:0]           case_index = '0;
  logic                 case_out_valid;
  logic                 case_out_first;
  logic                 case_out_last;
  logic [8:0]           case_out_bin;
  logic [5:0]           case_out_row;

  psm_magnitude u_magnitude_cases (
    .clk(clk), .rst_n(rst_n), .ref_level(case_ref),
    .win_valid(case_valid), .win_index(case_index), .win_re(case_re), .win_im(case_im),
    .upd_valid(case_out_valid), .upd_first(case_out_first), .upd_last(case_out_last),
    .upd_bin(case_out_bin), .upd_row(case_out_row)
  );

  // Each twiddle generator also runs alone on clk and is compared over whole blocks, because
  // the FFT frames reach only a few positions of each octant entry.
  int twiddle_checked [4];

  for (genvar g = 0; g < 4; g++) begin : g_twiddle
    localparam int SPAN_LOG = 2 * g + 1;
    localparam int BASE = (g == 0) ? 0 : (g == 1) ? 8 : (g == 2) ? 40 : 168;

    logic signed [FFT_WIDTH-1:0] tw_re;
    logic signed [FFT_WIDTH:0]   tw_sum;
    logic signed [FFT_WIDTH:0]   tw_difference;
    int                          steps = 0;

    psm_fft_twiddle #(.SPAN_LOG(SPAN_LOG), .ALIGN(3)) u_twiddle (
      .clk(clk), .rst_n(rst_n), .tw_re(tw_re), .tw_sum(tw_sum), .tw_difference(tw_difference)
    );

    // The generator registers its lookup once, so ALIGN 3 brings position p to the outputs four
    // cycles after the p-th cycle of reset release, where the checks expect it.
    always @(posedge clk) begin
      if (!rst_n) begin
        steps <= 0;
      end else begin
        steps <= steps + 1;
        if (steps >= 5) begin
          logic [47:0] expected;
          expected = twiddle_table[BASE + (steps - 5) % (4 << SPAN_LOG)];
          if (tw_re !== expected[32 +: FFT_WIDTH] || tw_sum !== expected[16 +: FFT_WIDTH+1]
              || tw_difference !== expected[0 +: FFT_WIDTH+1]) begin
            fail($sformatf("twiddle span 2^%0d position %0d: %h %h %h, expected %h", SPAN_LOG,
                           (steps - 5) % (4 << SPAN_LOG), tw_re, tw_sum, tw_difference, expected));
          end
          twiddle_checked[g]++;
        end
      end
    end
  end

  // CHECKERS
  // Each output stream is compared in order; a reset restarts the comparison at frame 0.
  int  errors = 0;
  bit  checking = 1'b0;
  int  bin_count = 0;
  int  window_count = 0;
  int  update_count = 0;
  longint first_point_cycle = -1;
  longint first_bin_cycle = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [FFT_WIDTH-1:0] field(input logic [15:0] value);
    return value[FFT_WIDTH-1:0];
  endfunction

  always @(posedge clk) begin
    if (checking && pt_valid && pt_first && first_point_cycle < 0) begin
      first_point_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && $isunknown({bin_valid, win_valid, upd_valid, upd_first, upd_last, case_out_valid})) begin
      fail("a valid or flag output is unknown after reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bin_count <= 0;
      window_count <= 0;
      update_count <= 0;
    end else if (checking) begin
      if (bin_valid && bin_count < FRAMES * 512) begin
        if (bin_count == 0 && first_bin_cycle < 0) begin
          first_bin_cycle <= cycle;
        end
        if (bin_index !== 9'(bin_count % 512)) begin
          fail($sformatf("bin index %0d, expected %0d", bin_index, bin_count % 512));
        end
        if (bin_re !== field(fft_bins[bin_count][31:16]) || bin_im !== field(fft_bins[bin_count][15:0])) begin
          fail($sformatf("frame %0d bin %0d: %h %h, expected %h", bin_count / 512, bin_count % 512,
                         bin_re, bin_im, fft_bins[bin_count]));
        end
        bin_count <= bin_count + 1;
      end
      if (win_valid && window_count < FRAMES * 512) begin
        if (win_index !== 9'((window_count + 1) % 512)) begin
          fail($sformatf("window index %0d, expected %0d", win_index, (window_count + 1) % 512));
        end
        if (win_re !== field(windowed[window_count][31:16]) || win_im !== field(windowed[window_count][15:0])) begin
          fail($sformatf("frame %0d window %0d: %h %h, expected %h", window_count / 512, win_index,
                         win_re, win_im, windowed[window_count]));
        end
        window_count <= window_count + 1;
      end
      if (upd_valid && update_count < FRAMES * 512) begin
        if ({3'b0, upd_bin} !== updates[update_count][19:8] || {2'b0, upd_row} !== updates[update_count][7:0]) begin
          fail($sformatf("frame %0d update: bin %0d row %0d, expected %h", update_count / 512, upd_bin,
                         upd_row, updates[update_count]));
        end
        if (upd_first !== (upd_bin == 9'd1) || upd_last !== (upd_bin == 9'd0)) begin
          fail($sformatf("update flags first %b last %b on bin %0d", upd_first, upd_last, upd_bin));
        end
        update_count <= update_count + 1;
      end
    end
  end

  // STIMULUS
  function automatic int bit_reverse(input int value);
    int result = 0;
    for (int i = 0; i < 9; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  task automatic drive_point(input logic [11:0] re, input logic [11:0] im, input bit first, input int gap_percent);
    while ($urandom_range(99) < gap_percent) begin
      drive_valid <= 1'b0;
      drive_first <= 1'b0;
      @(posedge clk);
    end
    drive_valid <= 1'b1;
    drive_first <= first;
    drive_re <= re;
    drive_im <= im;
    @(posedge clk);
    drive_valid <= 1'b0;
    drive_first <= 1'b0;
  endtask

  task automatic drive_frames(input int gap_percent);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int j = 0; j < 512; j++) begin
        logic [23:0] sample;
        sample = points[frame * 512 + bit_reverse(j)];
        drive_point(sample[23:12], sample[11:0], j == 0, gap_percent);
      end
    end
  endtask

  task automatic drive_noise(input int count, input bit framed);
    for (int j = 0; j < count; j++) begin
      drive_point(12'($urandom), 12'($urandom), framed && (j % 512 == 0), 0);
    end
  endtask

  task automatic expect_all(input string phase);
    if (bin_count != FRAMES * 512 || window_count != FRAMES * 512 || update_count != FRAMES * 512) begin
      fail($sformatf("%s: %0d bins, %0d window outputs, %0d updates of %0d", phase, bin_count,
                     window_count, update_count, FRAMES * 512));
    end else begin
      $display("%s: %0d frames of bins, window outputs and updates match", phase, FRAMES);
    end
  endtask

  task automatic run_cases();
    int expected_row [$];
    int checked = 0;
    fork
      begin
        for (int block = 0; block < CASES / 256; block++) begin
          case_ref <= magnitude_cases[block * 256][19:8];
          repeat (8) @(posedge clk);
          for (int i = block * 256; i < (block + 1) * 256; i++) begin
            case_valid <= 1'b1;
            case_re <= field(magnitude_cases[i][51:36]);
            case_im <= field(magnitude_cases[i][35:20]);
            case_index <= 9'(i);
            expected_row.push_back(int'(magnitude_cases[i][7:0]));
            @(posedge clk);
          end
          case_valid <= 1'b0;
          repeat (8) @(posedge clk);
        end
      end
      begin
        while (checked < CASES) begin
          @(posedge clk);
          if (case_out_valid) begin
            int row;
            row = expected_row.pop_front();
            if (int'(case_out_row) !== row) begin
              fail($sformatf("magnitude case %0d: row %0d, expected %0d", case_out_bin, case_out_row, row));
            end
            checked++;
          end
        end
      end
    join
    $display("magnitude: %0d direct cases checked", checked);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Points ahead of the first pt_first must be ignored.
    checking = 1'b1;
    drive_noise(100, 1'b0);
    drive_frames(0);
    drive_noise(1100, 1'b1);
    expect_all("continuous frames");
    $display("FFT latency: %0d cycles from pt_first of frame 0 to bin_valid of bin 0",
             first_bin_cycle - first_point_cycle);

    // Reset in mid-traffic, then frames with random gaps.
    checking = 1'b0;
    drive_noise(700, 1'b1);
    reset_n <= 1'b0;
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    drive_frames(30);
    drive_noise(1100, 1'b1);
    expect_all("frames with gaps after a reset");

    run_cases();
    $display("twiddle: %0d, %0d, %0d and %0d positions checked", twiddle_checked[0], twiddle_checked[1],
             twiddle_checked[2], twiddle_checked[3]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
