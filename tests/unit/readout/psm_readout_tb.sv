`timescale 1ns/1ps

// Unit testbench of the readout stream and of the readout's clock gating between snapshots.
module psm_readout_tb;

  localparam realtime CLK_HALF = 9.765625 / 2.0;
  localparam int WORDS = 6144;
  localparam int READ_LATENCY = 4;   // issue to rdo_rvalid in the histogram pipe
  localparam int REPORT_LIMIT = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_HALF) clk = !clk;

  // DESIGN UNDER TEST
  logic        rdo_start = 1'b0;
  logic        rdo_done;
  logic        rdo_issue;
  logic [12:0] rdo_word;
  logic        rdo_rvalid;
  logic [31:0] rdo_rdata;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_last;
  logic        rd_ready = 1'b0;

  psm_readout u_readout (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .rdo_start(rdo_start), .rdo_done(rdo_done), .rdo_issue(rdo_issue), .rdo_word(rdo_word),
    .rdo_rvalid(rdo_rvalid), .rdo_rdata(rdo_rdata),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_ready(rd_ready)
  );

  logic control_enable;
  logic active;

  assign control_enable = u_readout.u_gate_control.enable;
  assign active = u_readout.active;

  // ERRORS
  int    errors = 0;
  string phase = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%0t ERROR %s: %s", $realtime, phase, message);
    end
  endtask

  // HISTOGRAM READ SIDE
  // Reads are answered only from rdo_start until rdo_done, the span of the controller's
  // readout_active. A read returns READ_LATENCY cycles after its issue and cannot be
  // stalled. Between reads the data bus carries noise, which the readout must not take.
  logic [31:0]             snapshot [WORDS];
  logic                    owned = 1'b0;
  logic [READ_LATENCY-1:0] pipe_valid = '0;
  logic [31:0]             pipe_data [READ_LATENCY];
  logic [31:0]             noise = '0;

  assign rdo_rvalid = pipe_valid[READ_LATENCY-1];
  assign rdo_rdata = rdo_rvalid ? pipe_data[READ_LATENCY-1] : noise;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      pipe_valid <= '0;
    end else begin
      if (rdo_start) begin
        owned <= 1'b1;
      end else if (rdo_done) begin
        owned <= 1'b0;
      end
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], rdo_issue & owned};
      pipe_data[0] <= snapshot[rdo_word];
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        pipe_data[stage] <= pipe_data[stage - 1];
      end
    end
    noise <= $urandom;
  end

  // STREAM CHECK
  // Sampled at the rising edge, before the flops move. A snapshot is open from rdo_start
  // to its rd_last transfer. From the edge that takes rdo_done, or the end of a reset,
  // until the next start, the control gate must stay shut and the stream quiet.
  bit          checking = 1'b0;
  bit          open = 1'b0;
  bit          idle = 1'b0;
  int          issued = 0;
  int          received = 0;
  int          completed = 0;
  int          transfers = 0;
  int          stalls = 0;
  int          idle_checked = 0;
  int          last_transfer_cycle = -10;
  int          cycle = 0;
  bit          holding = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [31:0] idle_data;
  bit          idle_data_known = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (checking && !rst_n) begin
      if (rd_valid !== 1'b0 || rd_last !== 1'b0) begin
        fail($sformatf("rd_valid %b, rd_last %b in reset", rd_valid, rd_last));
      end
      open = 1'b0;
      idle = 1'b1;
      holding = 1'b0;
      idle_data = '0;
      idle_data_known = 1'b1;
    end else if (checking) begin
      if ($isunknown({rd_valid, rd_last, rdo_done, rdo_issue, active, control_enable})) begin
        fail($sformatf("unknown control: rd_valid %b, rd_last %b, rdo_done %b, rdo_issue %b, active %b, enable %b",
                       rd_valid, rd_last, rdo_done, rdo_issue, active, control_enable));
      end

      // Reads
      if (rdo_issue === 1'b1) begin
        if (!owned) begin
          fail($sformatf("read of word %0d issued outside a readout", rdo_word));
        end else if (int'(rdo_word) != issued || issued >= WORDS) begin
          fail($sformatf("read of word %0d issued, expected %0d", rdo_word, issued));
        end
        issued++;
      end

      // Hold under a stall
      if (holding && (rd_valid !== 1'b1 || rd_data !== held_data || rd_last !== held_last)) begin
        fail($sformatf("word %0d not held under a stall: rd_valid %b, rd_data %h, rd_last %b, held %h %b",
                       received, rd_valid, rd_data, rd_last, held_data, held_last));
      end
      holding = rd_valid === 1'b1 && rd_ready === 1'b0;
      held_data = rd_data;
      held_last = rd_last;
      if (holding) begin
        stalls++;
      end

      // Transfers
      if (rd_last === 1'b1 && rd_valid !== 1'b1) begin
        fail("rd_last without rd_valid");
      end
      if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
        transfers++;
        if (!open) begin
          fail($sformatf("word %h transferred outside a readout", rd_data));
        end else begin
          if (rd_data !== snapshot[received]) begin
            fail($sformatf("word %0d reads %h, expected %h", received, rd_data, snapshot[received]));
          end
          if (rd_last !== (received == WORDS - 1)) begin
            fail($sformatf("word %0d with rd_last %b", received, rd_last));
          end
          received++;
          if (rd_last === 1'b1 || received == WORDS) begin
            open = 1'b0;
            completed++;
            last_transfer_cycle = cycle;
          end
        end
      end

      // Done
      if (rdo_done !== (cycle == last_transfer_cycle + 1)) begin
        fail($sformatf("rdo_done %b, %0d cycles after the last word", rdo_done, cycle - last_transfer_cycle));
      end

      // Between readouts
      if (idle && !rdo_start) begin
        idle_checked++;
        if (active !== 1'b0 || control_enable !== 1'b0) begin
          fail($sformatf("after a readout: active %b, control gate enable %b", active, control_enable));
        end
        if (rd_valid !== 1'b0 || rdo_issue !== 1'b0) begin
          fail($sformatf("after a readout: rd_valid %b, rdo_issue %b", rd_valid, rdo_issue));
        end
        if (idle_data_known && rd_data !== idle_data) begin
          fail($sformatf("after a readout: rd_data %h, held %h", rd_data, idle_data));
        end
        idle_data = rd_data;
        idle_data_known = 1'b1;
      end
      if (rdo_done === 1'b1) begin
        idle = 1'b1;
        idle_data_known = 1'b0;
      end

      // Start
      if (rdo_start === 1'b1) begin
        open = 1'b1;
        idle = 1'b0;
        issued = 0;
        received = 0;
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge.
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,   // ready in one cycle of four
    READY_BURSTS    // runs of up to 40 cycles of ready and of stall
  } ready_t;

  ready_t ready_mode = READY_ALWAYS;
  int     burst_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rd_ready = 1'b1;
      READY_RANDOM: rd_ready = $urandom_range(3) == 0;
      default: begin
        if (burst_left == 0) begin
          rd_ready = !rd_ready;
          burst_left = $urandom_range(1, 40);
        end
        burst_left--;
      end
    endcase
  end

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic start(input ready_t mode);
    foreach (snapshot[word]) begin
      snapshot[word] = $urandom;
    end
    ready_mode = mode;
    @(negedge clk);
    rdo_start = 1'b1;
    @(negedge clk);
    rdo_start = 1'b0;
  endtask

  task automatic readout(input string name, input ready_t mode, input int gap);
    int done_before;
    phase = name;
    done_before = completed;
    start(mode);
    wait (completed != done_before);
    phase = {name, ", after its last word"};
    idle_cycles(gap);
  endtask

  // A reset cuts the snapshot after a random number of words, with rd_ready still toggling.
  task automatic cut_readout(input string name);
    int words;
    phase = name;
    words = $urandom_range(100, WORDS - 100);
    start(READY_RANDOM);
    wait (received == words);
    #(CLK_HALF / 3.0) rst_n = 1'b0;
    idle_cycles($urandom_range(2, 6));
    #(CLK_HALF / 2.0) rst_n = 1'b1;
    phase = {name, ", after the reset"};
    idle_cycles(50);
  endtask

  // SEQUENCE
  initial begin
    #(2.0);
    rst_n = 1'b0;
    checking = 1'b1;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(10);

    readout("readout 0, always ready", READY_ALWAYS, 3);
    readout("readout 1, random stalls", READY_RANDOM, $urandom_range(3, 30));
    readout("readout 2, stall bursts", READY_BURSTS, 200);
    cut_readout("readout 3, cut by a reset");
    readout("readout 4, after the reset", READY_RANDOM, $urandom_range(3, 30));
    readout("readout 5, stall bursts", READY_BURSTS, 20);

    $display("%0d readouts completed, %0d transfers, %0d stall cycles, %0d idle cycles checked",
             completed, transfers, stalls, idle_checked);
    if (completed != 5) begin
      fail($sformatf("%0d readouts completed, expected 5", completed));
    end
    if (errors == 0) begin
      $display("UNIT PASS: readout");
    end else begin
      $display("UNIT FAIL: readout, %0d errors", errors);
      $error("the readout breaks the stream rules");
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("UNIT FAIL: readout, watchdog in %s", phase);
    $error("watchdog");
    $finish;
  end

endmodule
