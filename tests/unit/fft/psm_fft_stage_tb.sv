// Unit testbench of the FFT stage with its delay line in a register file, against a model of the stage.
module psm_fft_stage_check
  import psm_pkg::*;
#(
  parameter int SPAN = 8,
  parameter bit ROTATE = 1'b0,
  parameter int ALIGN = 0,
  parameter int STALL_PERCENT = 30
) (
  input  logic clk,
  input  logic rst_n,
  input  bit   long_reference,  // model line one word too long, to prove the bench can fail
  output int   steps,
  output int   compares
);

  localparam int W = FFT_WIDTH;
  localparam int COUNT_WIDTH = $clog2(2 * SPAN);

  // STAGE
  logic         scan_en = 1'b0;
  logic         step = 1'b0;
  logic         gate_enable;
  logic         stage_clk;
  logic [W-1:0] in_re = '0;
  logic [W-1:0] in_im = '0;
  logic [W-1:0] out_re;
  logic [W-1:0] out_im;

  assign gate_enable = step | ~rst_n;

  psm_clock_gate u_gate (.clk(clk), .enable(gate_enable), .scan_en(scan_en), .gclk(stage_clk));

  psm_fft_stage #(.SPAN(SPAN), .ROTATE(ROTATE), .ALIGN(ALIGN), .REGISTER_FILE(1'b1)) u_stage (
    .clk(stage_clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_re(in_re), .in_im(in_im), .out_re(out_re), .out_im(out_im)
  );

  // MODEL
  typedef struct {
    logic [2*W-1:0] word;
    bit             known;
  } entry_t;

  entry_t                 line [$];
  logic [COUNT_WIDTH-1:0] position;
  logic [COUNT_WIDTH-1:0] expect_position;        // position of the step that loaded the output
  logic [W-1:0]           expect_re;
  logic [W-1:0]           expect_im;
  bit                     expect_known = 1'b0;
  bit                     failed = 1'b0;

  function automatic logic [W-1:0] half(int value);
    return W'(value >>> 1);
  endfunction

  function automatic void model_reset();
    entry_t unknown = '{word: '0, known: 1'b0};

    position = COUNT_WIDTH'(-1 - ALIGN);
    expect_known = 1'b0;
    line.delete();
    repeat (long_reference ? SPAN + 1 : SPAN) line.push_back(unknown);
  endfunction

  function automatic void model_step(logic [W-1:0] point_re, logic [W-1:0] point_im);
    entry_t tail;
    entry_t head;
    bit     lower;
    bit     turn;
    int     tail_re, tail_im, in_re_value, in_im_value;
    int     sum_re, sum_im, difference_re, difference_im;

    tail = line.pop_front();
    lower = position[COUNT_WIDTH-1];
    turn = ROTATE && lower && position[COUNT_WIDTH-2];
    tail_re = $signed(tail.word[2*W-1:W]);
    tail_im = $signed(tail.word[W-1:0]);
    in_re_value = $signed(point_re);
    in_im_value = $signed(point_im);

    if (turn) begin
      sum_re = tail_re + in_im_value;
      sum_im = tail_im - in_re_value;
      difference_re = tail_re - in_im_value;
      difference_im = tail_im + in_re_value;
    end else begin
      sum_re = tail_re + in_re_value;
      sum_im = tail_im + in_im_value;
      difference_re = tail_re - in_re_value;
      difference_im = tail_im - in_im_value;
    end

    if (lower) begin
      head = '{word: {half(difference_re), half(difference_im)}, known: tail.known};
      {expect_re, expect_im} = {half(sum_re), half(sum_im)};
    end else begin
      head = '{word: {point_re, point_im}, known: 1'b1};
      {expect_re, expect_im} = tail.word;
    end

    expect_known = tail.known;
    expect_position = position;
    line.push_back(head);
    position = position + 1'b1;
  endfunction

  initial begin
    steps = 0;
    compares = 0;
  end

  // The gate is open in reset, so the stage takes edges there too. Its words and output
  // register have no reset, and the model holds them unknown until a full pass of the line.
  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else if (step) begin
      model_step(in_re, in_im);
      steps++;
    end
  end

  // STIMULUS AND COMPARE
  // Inputs and the gate enable change on the falling edge, while the gate latch is open.
  function automatic logic [W-1:0] random_point();
    case ($urandom_range(7))
      0: return W'($urandom_range(3) == 0 ? 0 : $urandom_range(3) == 0 ? -1 : 1);
      1: return $urandom_range(1) ? {1'b1, {(W-1){1'b0}}} : {1'b0, {(W-1){1'b1}}};
      default: return W'($urandom());
    endcase
  endfunction

  always @(negedge clk) begin
    if (expect_known && !failed) begin
      compares++;
      if (out_re !== expect_re || out_im !== expect_im) begin
        failed = 1'b1;
        $display("UNIT FAIL: SPAN %0d ROTATE %0d ALIGN %0d, step %0d at position %0d: out %h %h, expected %h %h",
                 SPAN, ROTATE, ALIGN, steps, expect_position, out_re, out_im, expect_re, expect_im);
        $error("stage SPAN %0d differs from the model", SPAN);
        $finish;
      end
    end

    step = $urandom_range(99) >= STALL_PERCENT;
    in_re = random_point();
    in_im = random_point();
  end

endmodule

module psm_fft_stage_tb;

  localparam int STEPS = 1200;     // at least two frames a phase at every span
  localparam int WATCHDOG = 20000;
  localparam int STAGES = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   long_reference;

  always #5 clk = ~clk;

  // STAGES
  int steps [STAGES];
  int compares [STAGES];

  psm_fft_stage_check #(.SPAN(8), .ROTATE(1'b0), .ALIGN(0), .STALL_PERCENT(25)) u_span8 (
    .clk(clk), .rst_n(rst_n), .long_reference(long_reference),
    .steps(steps[0]), .compares(compares[0])
  );

  psm_fft_stage_check #(.SPAN(16), .ROTATE(1'b1), .ALIGN(5), .STALL_PERCENT(40)) u_span16 (
    .clk(clk), .rst_n(rst_n), .long_reference(long_reference),
    .steps(steps[1]), .compares(compares[1])
  );

  psm_fft_stage_check #(.SPAN(32), .ROTATE(1'b0), .ALIGN(37), .STALL_PERCENT(30)) u_span32 (
    .clk(clk), .rst_n(rst_n), .long_reference(long_reference),
    .steps(steps[2]), .compares(compares[2])
  );

  psm_fft_stage_check #(.SPAN(4), .ROTATE(1'b1), .ALIGN(3), .STALL_PERCENT(50)) u_span4 (
    .clk(clk), .rst_n(rst_n), .long_reference(long_reference),
    .steps(steps[3]), .compares(compares[3])
  );

  // SEQUENCE
  function automatic int fewest_steps();
    int fewest = steps[0];

    foreach (steps[i]) fewest = steps[i] < fewest ? steps[i] : fewest;
    return fewest;
  endfunction

  task automatic run_phase(int target);
    int cycles = 0;

    while (fewest_steps() < target && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // A second reset lands in mid-traffic, so the counters restart from a running state.
  initial begin
    int total_steps;
    int total_compares;

    long_reference = $test$plusargs("long_reference");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_phase(STEPS);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    run_phase(2 * STEPS);

    total_steps = 0;
    total_compares = 0;
    foreach (steps[i]) begin
      total_steps += steps[i];
      total_compares += compares[i];
      if (steps[i] < 2 * STEPS || compares[i] == 0) begin
        $display("UNIT FAIL: stage %0d took %0d steps with %0d compares", i, steps[i], compares[i]);
        $error("stage %0d did not finish its steps", i);
        $finish;
      end
    end

    $display("UNIT PASS: %0d stages, %0d steps, %0d compares", STAGES, total_steps, total_compares);
    $finish;
  end

endmodule
