`timescale 1ns / 1ps

// Output stream of the top-level bench, written to the file that +output_log names.
module psm_output_log (
  input logic        clk,
  input logic        ring_clk,
  input logic        rd_valid,
  input logic [31:0] rd_data,
  input logic        rd_last,
  input logic        rd_ready,
  input logic        trig_pulse,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame
);

  int    file = 0;
  string path;

  initial begin
    if ($value$plusargs("output_log=%s", path)) file = $fopen(path, "w");
  end

  // SAMPLES
  // The ports are sampled on the falling edges, away from their own updates, and a line is
  // written only when a port has changed.
  logic [35:0] core_word;
  logic [35:0] core_last = 'x;
  logic [8:0]  ring_word;
  logic [8:0]  ring_last = 'x;

  assign core_word = {rd_valid, rd_last, rd_ready, trig_pulse, rd_data};
  assign ring_word = {ring_out_frame, ring_out_data};

  always @(negedge clk) begin
    if (file != 0 && core_word !== core_last) begin
      $fwrite(file, "%0.3f core %b %b %b %b %h\n", $realtime, rd_valid, rd_last, rd_ready, trig_pulse, rd_data);
    end
    core_last = core_word;
  end

  always @(negedge ring_clk) begin
    if (file != 0 && ring_word !== ring_last) begin
      $fwrite(file, "%0.3f ring %b %h\n", $realtime, ring_out_frame, ring_out_data);
    end
    ring_last = ring_word;
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind psm_tb psm_output_log u_output_log (.*);
