// Clear engine that zeroes every bank through port B.
module psm_hist_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       boundary,
  output logic       busy,
  output logic       waiting,
  output logic       write_en,
  output logic [9:0] write_addr
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WRITE,
    WAIT
  } state_t;

  state_t     state;
  logic [9:0] count;

  assign busy = state != IDLE;
  assign waiting = state == WAIT;
  assign write_en = state == WRITE;
  assign write_addr = count;

  // After a reset nothing is in flight, so the engine starts writing at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WRITE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            count <= '0;
          end
        end
        DRAIN: begin
          count <= count + 10'd1;
          if (count == 10'd3) begin
            state <= WRITE;
            count <= '0;
          end
        end
        WRITE: begin
          count <= count + 10'd1;
          if (count == 10'd1023) begin
            state <= WAIT;
          end
        end
        default: begin
          if (boundary) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
