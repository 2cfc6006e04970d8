// Continuously repeating four-phase transfer of a held word from one clock domain to another.
module psm_cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  // SENDING SIDE
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_done,      // acknowledge seen for the word in the holding register

  // RECEIVING SIDE
  input  logic             receive_clk,
  input  logic             receive_rst_n,
  output logic [WIDTH-1:0] receive_data,
  output logic             receive_capture
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             send_load;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_data;
  logic             capture_clk;

  // SENDING SIDE
  // The synchronized acknowledge resets high, so a sender that leaves reset loads
  // nothing until it has seen the acknowledge low. A reset of the sender can then
  // never change the holding register while the receiver is capturing it.
  psm_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(send_clk), .rst_n(send_rst_n), .d(acknowledge), .q(acknowledge_sync)
  );

  // The holding register loads one cycle before the request rises, so a reset on
  // either edge can never show the receiver a request over a half-loaded word.
  logic loaded;

  assign send_load = !loaded && !acknowledge_sync;
  assign send_done = request && acknowledge_sync;

  always_ff @(posedge send_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else if (send_done) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else if (send_load) begin
      loaded <= 1'b1;
    end else if (loaded && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  psm_clock_gate u_hold_gate (
    .clk(send_clk), .enable(send_load), .scan_en(scan_en), .gclk(hold_clk)
  );

  // No reset here, so that neither side's reset can disturb a capture in progress.
  always_ff @(posedge hold_clk) begin
    hold_data <= send_data;
  end

  // RECEIVING SIDE
  psm_sync u_request_sync (
    .clk(receive_clk), .rst_n(receive_rst_n), .d(request), .q(request_sync)
  );

  // The first word after a receiver reset is acknowledged but not taken. The sender
  // held it over the reset, so it can lack writes made during the reset. The next word
  // is loaded only after that acknowledge, so after the reset has ended.
  logic receive_request;
  logic receive_first;

  assign receive_request = request_sync && !acknowledge;
  assign receive_capture = receive_request && !receive_first;

  always_ff @(posedge receive_clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      acknowledge <= 1'b0;
      receive_first <= 1'b1;
    end else begin
      acknowledge <= request_sync;
      if (receive_request) begin
        receive_first <= 1'b0;
      end
    end
  end

  psm_clock_gate u_capture_gate (
    .clk(receive_clk), .enable(receive_capture), .scan_en(scan_en), .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      receive_data <= '0;
    end else begin
      receive_data <= hold_data;
    end
  end

endmodule
