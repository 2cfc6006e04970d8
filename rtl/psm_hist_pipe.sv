// Update and sweep lanes of the histogram read-modify-write loop.
module psm_hist_pipe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       decay_shift,

  // UPDATE LANE ISSUE
  input  logic             update_issue,
  input  logic             read_issue,
  input  logic [12:0]      issue_word,
  input  logic [1:0]       issue_lane,

  // SWEEP LANE ISSUE
  input  logic             sweep_request,
  input  logic [2:0]       sweep_bank,
  input  logic [9:0]       sweep_addr,
  output logic             sweep_taken,

  // PORT A
  input  logic [5:0][31:0] read_data,
  output logic             update_read_en,
  output logic [2:0]       update_read_bank,
  output logic [9:0]       update_read_addr,
  output logic             sweep_read_en,
  output logic [2:0]       sweep_read_bank,
  output logic [9:0]       sweep_read_addr,

  // PORT B
  output logic             update_write_en,
  output logic [2:0]       update_write_bank,
  output logic [9:0]       update_write_addr,
  output logic [31:0]      update_write_data,
  output logic             sweep_write_en,
  output logic [2:0]       sweep_write_bank,
  output logic [9:0]       sweep_write_addr,
  output logic [31:0]      sweep_write_data,

  // READOUT DATA
  output logic             rdo_rvalid,
  output logic [31:0]      rdo_rdata
);

  localparam int ENTRIES = 6;   // U3, H1 and H2 of both lanes, newest first

  // Only the data of H2 is kept, because its key was compared while it stood in H1.

  // WORD TO BANK AND ADDRESS
  // With L = 128 r + w and 128 = 6 * 21 + 2, L / 6 = 21 r + (2 r + w) / 6 and
  // L mod 6 = (2 r + w) mod 6, which leaves only an 8-bit division.
  logic [7:0] issue_rest;
  logic [5:0] issue_sixths;
  logic [2:0] issue_bank;
  logic [9:0] issue_addr;

  assign issue_rest = {1'b0, issue_word[12:7], 1'b0} + {1'b0, issue_word[6:0]};
  assign issue_sixths = 6'(issue_rest / 8'd6);
  assign issue_bank = 3'(issue_rest - 8'(issue_sixths) * 8'd6);
  assign issue_addr = 10'(issue_word[12:7]) * 10'd21 + 10'(issue_sixths);

  // UPDATE LANE STAGES
  logic                  u0_valid;
  logic                  u0_read;
  logic [12:0]           u0_key;
  logic [1:0]            u0_lane;
  logic                  u1_valid;
  logic                  u1_read;
  logic [12:0]           u1_key;
  logic [1:0]            u1_lane;
  logic                  u2_valid;
  logic                  u2_read;
  logic [12:0]           u2_key;
  logic [3:0]            u2_lane_select;
  logic [5:0]            u2_bank_select;
  logic [ENTRIES-1:0]    u2_entry_select;
  logic                  u3_valid;
  logic [12:0]           u3_key;
  logic [31:0]           u3_data;
  logic                  uh1_valid;
  logic [12:0]           uh1_key;
  logic [31:0]           uh1_data;
  logic [31:0]           uh2_data;

  // SWEEP LANE STAGES
  logic                  s0_valid;
  logic [12:0]           s0_key;
  logic                  s1_valid;
  logic [12:0]           s1_key;
  logic                  s2_valid;
  logic [12:0]           s2_key;
  logic [5:0]            s2_bank_select;
  logic                  s3_valid;
  logic [12:0]           s3_key;
  logic [31:0]           s3_data;
  logic                  sh1_valid;
  logic [12:0]           sh1_key;
  logic [31:0]           sh1_data;
  logic [31:0]           sh2_data;

  // SWEEP ISSUE RULE
  // The sweeper takes a bank that the update lane leaves free in this cycle, and
  // never a word that the update lane issued in the three cycles before. Reads
  // for the readout need no check, because the sweeper is held while frozen.
  logic [12:0] sweep_key;
  logic        sweep_bank_busy;
  logic        sweep_word_busy;

  assign sweep_key = {sweep_bank, sweep_addr};
  assign sweep_bank_busy = update_issue & (issue_bank == sweep_bank);
  assign sweep_word_busy = (u0_valid & (u0_key == sweep_key))
                         | (u1_valid & (u1_key == sweep_key))
                         | (u2_valid & (u2_key == sweep_key));
  assign sweep_taken = sweep_request & ~sweep_bank_busy & ~sweep_word_busy;

  // SWEEP LANE CLOCK GATE
  // The keys and data of the sweep lane move only while a request or a valid operation
  // is in the lane, and hold otherwise. Every use of them is qualified by its stage's
  // valid bit. The gate also opens while reset is asserted, so that the lane takes its
  // reset values in simulation from any start state.
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = sweep_request | s0_valid | s1_valid | s2_valid | s3_valid | sh1_valid | ~rst_n;

  psm_clock_gate u_gate_lane (.clk(clk), .enable(lane_enable), .scan_en(scan_en), .gclk(lane_clk));

  // U0: PORT A ADDRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u0_valid <= 1'b0;
      u0_read <= 1'b0;
      u0_key <= '0;
      u0_lane <= '0;
      s0_valid <= 1'b0;
    end else begin
      u0_valid <= update_issue | read_issue;
      u0_read <= read_issue;
      u0_key <= {issue_bank, issue_addr};
      u0_lane <= issue_lane;
      s0_valid <= sweep_taken;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_key <= '0;
    end else begin
      s0_key <= sweep_key;
    end
  end

  assign update_read_en = u0_valid;
  assign update_read_bank = u0_key[12:10];
  assign update_read_addr = u0_key[9:0];
  assign sweep_read_en = s0_valid;
  assign sweep_read_bank = s0_key[12:10];
  assign sweep_read_addr = s0_key[9:0];

  // U1: MERGE COMPARE
  // The compares run a cycle early against the operations that will stand in
  // U3, H1 and H2 when this one reaches U2, so that U2 holds only the select.
  logic              u1_write;
  logic              u2_write;
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_select;

  assign u1_write = u1_valid & ~u1_read;
  assign u2_write = u2_valid & ~u2_read;

  assign entry_match[0] = u2_write & (u2_key == u1_key);
  assign entry_match[1] = s2_valid & (s2_key == u1_key);
  assign entry_match[2] = u3_valid & (u3_key == u1_key);
  assign entry_match[3] = s3_valid & (s3_key == u1_key);
  assign entry_match[4] = uh1_valid & (uh1_key == u1_key);
  assign entry_match[5] = sh1_valid & (sh1_key == u1_key);

  always_comb begin
    entry_select = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_match[i] && entry_select == '0) begin
        entry_select[i] = u1_write;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u1_read <= 1'b0;
      u1_key <= '0;
      u1_lane <= '0;
      u2_valid <= 1'b0;
      u2_read <= 1'b0;
      u2_key <= '0;
      u2_lane_select <= '0;
      u2_bank_select <= '0;
      u2_entry_select <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      u1_valid <= u0_valid;
      u1_read <= u0_read;
      u1_key <= u0_key;
      u1_lane <= u0_lane;
      u2_valid <= u1_valid;
      u2_read <= u1_read;
      u2_key <= u1_key;
      u2_lane_select <= 4'(1) << u1_lane;
      u2_entry_select <= entry_select;
      for (int b = 0; b < 6; b++) begin
        u2_bank_select[b] <= u1_valid & (entry_select == '0) & (u1_key[12:10] == 3'(b));
      end
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_key <= '0;
      s2_key <= '0;
      s2_bank_select <= '0;
    end else begin
      s1_key <= s0_key;
      s2_key <= s1_key;
      for (int b = 0; b < 6; b++) begin
        s2_bank_select[b] <= s1_valid & (s1_key[12:10] == 3'(b));
      end
    end
  end

  // U2: SELECT AND INCREMENT
  logic [ENTRIES-1:0][31:0] entry_data;
  logic [31:0]              update_word;
  logic [31:0]              update_merged;

  assign entry_data[0] = u3_data;
  assign entry_data[1] = s3_data;
  assign entry_data[2] = uh1_data;
  assign entry_data[3] = sh1_data;
  assign entry_data[4] = uh2_data;
  assign entry_data[5] = sh2_data;

  always_comb begin
    update_word = '0;
    for (int b = 0; b < 6; b++) begin
      update_word = update_word | ({32{u2_bank_select[b]}} & read_data[b]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      update_word = update_word | ({32{u2_entry_select[i]}} & entry_data[i]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (u2_lane_select[j] && update_word[8*j +: 8] != 8'hFF) begin
        update_merged[8*j +: 8] = update_word[8*j +: 8] + 8'd1;
      end else begin
        update_merged[8*j +: 8] = update_word[8*j +: 8];
      end
    end
  end

  // S2: DECAY
  logic [31:0] sweep_word;
  logic [31:0] sweep_decayed;

  always_comb begin
    sweep_word = '0;
    for (int b = 0; b < 6; b++) begin
      sweep_word = sweep_word | ({32{s2_bank_select[b]}} & read_data[b]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sweep_decayed[8*j +: 8] = decay(sweep_word[8*j +: 8], decay_shift);
    end
  end

  // Decay of c is c - ceil(c / 2^s).
  function automatic logic [7:0] decay(input logic [7:0] count, input logic [2:0] shift);
    logic [8:0] biased;
    logic [7:0] rounded;
    biased = {1'b0, count} + ((9'd1 << shift) - 9'd1);
    rounded = 8'(biased >> shift);
    return count - rounded;
  endfunction

  // U3, H1, H2: WRITE AND HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
      u3_key <= '0;
      u3_data <= '0;
      uh1_valid <= 1'b0;
      uh1_key <= '0;
      uh1_data <= '0;
      uh2_data <= '0;
      s3_valid <= 1'b0;
      sh1_valid <= 1'b0;
      rdo_rvalid <= 1'b0;
    end else begin
      u3_valid <= u2_write;
      u3_key <= u2_key;
      u3_data <= update_merged;
      uh1_valid <= u3_valid;
      uh1_key <= u3_key;
      uh1_data <= u3_data;
      uh2_data <= uh1_data;
      s3_valid <= s2_valid;
      sh1_valid <= s3_valid;
      rdo_rvalid <= u2_valid & u2_read;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_key <= '0;
      s3_data <= '0;
      sh1_key <= '0;
      sh1_data <= '0;
      sh2_data <= '0;
    end else begin
      s3_key <= s2_key;
      s3_data <= sweep_decayed;
      sh1_key <= s3_key;
      sh1_data <= s3_data;
      sh2_data <= sh1_data;
    end
  end

  // READOUT DATA
  logic readout_enable;
  logic readout_clk;

  assign readout_enable = (u2_valid & u2_read) | ~rst_n;

  psm_clock_gate u_gate_readout (.clk(clk), .enable(readout_enable), .scan_en(scan_en), .gclk(readout_clk));

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_rdata <= '0;
    end else begin
      rdo_rdata <= update_word;
    end
  end

  assign update_write_en = u3_valid;
  assign update_write_bank = u3_key[12:10];
  assign update_write_addr = u3_key[9:0];
  assign update_write_data = u3_data;
  assign sweep_write_en = s3_valid;
  assign sweep_write_bank = s3_key[12:10];
  assign sweep_write_addr = s3_key[9:0];
  assign sweep_write_data = s3_data;

endmodule
