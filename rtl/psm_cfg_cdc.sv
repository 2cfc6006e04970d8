// Configuration image to the core and status image back to the ring, with command decoding.
module psm_cfg_cdc
  import psm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,

  // RING SIDE
  input  cfg_image_t               ring_cfg,
  output status_image_t            ring_status,

  // CORE SIDE
  output cfg_image_t               cfg,
  output logic [COMMANDS-1:0]      command,
  input  status_image_t            status_in,
  output logic [COMMANDS-1:0][2:0] commands_done
);

  localparam int CFG_WIDTH = $bits(cfg_image_t);
  localparam int STATUS_WIDTH = $bits(status_image_t);

  // FRESH MARK
  // Images go out marked fresh until the first transfer after a ring reset is
  // acknowledged. The core takes their counters as its reference and acts on none.
  logic       ring_fresh;
  logic       cfg_sent;
  cfg_image_t ring_send;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_fresh <= 1'b1;
    end else if (cfg_sent) begin
      ring_fresh <= 1'b0;
    end
  end

  always_comb begin
    ring_send = ring_cfg;
    ring_send.fresh = ring_fresh;
  end

  // CONFIGURATION TRANSFER
  logic [CFG_WIDTH-1:0] cfg_received;
  logic                 cfg_capture;

  psm_cdc_handshake #(
    .WIDTH(CFG_WIDTH)
  ) u_cfg_transfer (
    .scan_en(scan_en),
    .send_clk(ring_clk), .send_rst_n(ring_rst_n), .send_data(ring_send), .send_done(cfg_sent),
    .receive_clk(clk), .receive_rst_n(rst_n), .receive_data(cfg_received),
    .receive_capture(cfg_capture)
  );

  assign cfg = cfg_image_t'(cfg_received);

  // COMMAND DECODE
  // Counters are compared one cycle after the capture, against the captured copy, so
  // that no path runs from the ring domain into the compare.
  logic cfg_captured;
  logic primed;                                // an image has arrived since the core reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_captured <= 1'b0;
      primed <= 1'b0;
      commands_done <= '0;
      command <= '0;
    end else begin
      cfg_captured <= cfg_capture;
      command <= '0;
      if (cfg_captured) begin
        primed <= 1'b1;
        commands_done <= cfg.commands;
        for (int i = 0; i < COMMANDS; i++) begin
          command[i] <= primed && !cfg.fresh && (cfg.commands[i] != commands_done[i]);
        end
      end
    end
  end

  // STATUS TRANSFER
  logic [STATUS_WIDTH-1:0] status_received;

  psm_cdc_handshake #(
    .WIDTH(STATUS_WIDTH)
  ) u_status_transfer (
    .scan_en(scan_en),
    .send_clk(clk), .send_rst_n(rst_n), .send_data(status_in), .send_done(),
    .receive_clk(ring_clk), .receive_rst_n(ring_rst_n), .receive_data(status_received),
    .receive_capture()
  );

  assign ring_status = status_image_t'(status_received);

endmodule
