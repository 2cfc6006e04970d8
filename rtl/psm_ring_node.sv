// Register ring node: frame decoder, pass-through and the ring-domain register image.
module psm_ring_node
  import psm_pkg::*;
#(
  parameter logic [7:0] NODE_ADDR = 8'h2C
) (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,
  output cfg_image_t    cfg,
  input  status_image_t status
);

  // FRAME POSITION
  logic       in_frame;                        // bytes 1 to 3 of a frame are due
  logic [1:0] next_byte;
  logic [1:0] byte_index;
  logic       byte_valid;

  assign byte_index = ring_in_frame ? 2'd0 : next_byte;
  assign byte_valid = ring_in_frame || in_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      next_byte <= 2'd0;
    end else if (byte_valid) begin
      in_frame <= byte_index != 2'd3;
      next_byte <= byte_index + 2'd1;
    end
  end

  // FRAME HEADER
  logic       addressed;
  logic       read_frame;
  logic [6:0] register_address;
  logic [7:0] write_high;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      read_frame <= 1'b0;
      register_address <= '0;
      write_high <= '0;
    end else if (byte_valid) begin
      case (byte_index)
        2'd0: addressed <= ring_in_data == NODE_ADDR;
        2'd1: begin
          read_frame <= ring_in_data[7];
          register_address <= ring_in_data[6:0];
        end
        2'd2: write_high <= ring_in_data;
        default: ;
      endcase
    end
  end

  // REGISTER IMAGE
  cfg_image_t  image;
  logic        write_enable;
  logic [15:0] write_value;

  assign write_enable = byte_valid && byte_index == 2'd3 && addressed && !read_frame;
  assign write_value = {write_high, ring_in_data};

  // The image is clocked only by a write frame's last byte. The gate also opens while
  // the ring reset is asserted, so that the image takes its reset value in simulation
  // from any start state.
  logic image_enable;
  logic image_clk;

  assign image_enable = write_enable | ~ring_rst_n;

  psm_clock_gate u_gate_image (.clk(ring_clk), .enable(image_enable), .scan_en(scan_en), .gclk(image_clk));

  always_ff @(posedge image_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      image <= '0;
    end else begin
      case (register_address)
        REG_REF: image.ref_level <= write_value[11:0];
        REG_DECAY: image.decay_shift <= write_value[2:0];
        REG_SWEEP: image.sweep_interval <= write_value;
        REG_CMD: begin
          for (int i = 0; i < COMMANDS; i++) begin
            image.commands[i] <= image.commands[i] + {2'd0, write_value[i]};
          end
        end
        default: begin
          if (register_address[6:4] == 3'b001) begin
            case (register_address[1:0])
              2'd0: image.masks[register_address[3:2]].bin_lo <= write_value[8:0];
              2'd1: image.masks[register_address[3:2]].bin_hi <= write_value[8:0];
              2'd2: begin
                image.masks[register_address[3:2]].row_lo <= write_value[5:0];
                image.masks[register_address[3:2]].row_hi <= write_value[13:8];
              end
              default: begin
                image.masks[register_address[3:2]].threshold <= write_value[9:0];
                image.masks[register_address[3:2]].enable <= write_value[15];
              end
            endcase
          end
        end
      endcase
    end
  end

  // The crossing sets the fresh mark itself, because only it sees the acknowledge.
  always_comb begin
    cfg = image;
    cfg.fresh = 1'b0;
  end

  // READ VALUE
  logic [15:0] read_value;
  mask_cfg_t   read_mask;

  assign read_mask = image.masks[ring_in_data[3:2]];

  always_comb begin
    read_value = '0;
    case (ring_in_data[6:0])
      REG_ID: read_value = ID_VALUE;
      REG_REF: read_value[11:0] = image.ref_level;
      REG_DECAY: read_value[2:0] = image.decay_shift;
      REG_SWEEP: read_value = image.sweep_interval;
      REG_CMD: read_value[14:0] = image.commands;
      REG_CMD_DONE: read_value[14:0] = status.commands_done;
      REG_STATUS: read_value[7:0] = {status.trigger_source, status.overrun, status.clearing,
                                     status.readout_busy, status.frozen};
      REG_SPECTRA: read_value = status.spectra;
      REG_DROPPED: read_value = status.dropped;
      default: begin
        if (ring_in_data[6:4] == 3'b001) begin
          case (ring_in_data[1:0])
            2'd0: read_value[8:0] = read_mask.bin_lo;
            2'd1: read_value[8:0] = read_mask.bin_hi;
            2'd2: read_value[13:0] = {read_mask.row_hi, 2'd0, read_mask.row_lo};
            default: read_value = {read_mask.enable, 5'd0, read_mask.threshold};
          endcase
        end
      end
    endcase
  end

  // READ SNAPSHOT
  logic [15:0] snapshot;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot <= '0;
    end else if (byte_valid && byte_index == 2'd1 && addressed && ring_in_data[7]) begin
      snapshot <= read_value;
    end
  end

  // PASS-THROUGH
  logic replace_high;
  logic replace_low;

  assign replace_high = byte_valid && byte_index == 2'd2 && addressed && read_frame;
  assign replace_low = byte_valid && byte_index == 2'd3 && addressed && read_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
    end
  end

  // The data byte has no reset, so a ring reset in mid-frame passes the rest of a
  // frame for another node unchanged instead of turning it into a write of zero.
  always_ff @(posedge ring_clk) begin
    if (replace_high) begin
      ring_out_data <= snapshot[15:8];
    end else if (replace_low) begin
      ring_out_data <= snapshot[7:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
