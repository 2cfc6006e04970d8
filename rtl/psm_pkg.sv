// Shared sizes, register map and the configuration and status images.
package psm_pkg;

  // DATA PATH
  localparam int FFT_WIDTH = 13;        // 13 to 15
  localparam int SMP_WIDTH = 12;
  localparam int FFT_POINTS = 512;
  localparam int ROWS = 48;
  localparam int WORDS = 6144;          // 48 rows x 128 words
  localparam int BANKS = 6;

  // REGISTER MAP
  localparam logic [6:0] REG_ID       = 7'h00;
  localparam logic [6:0] REG_REF      = 7'h01;
  localparam logic [6:0] REG_DECAY    = 7'h02;
  localparam logic [6:0] REG_SWEEP    = 7'h03;
  localparam logic [6:0] REG_CMD      = 7'h04;
  localparam logic [6:0] REG_CMD_DONE = 7'h05;
  localparam logic [6:0] REG_STATUS   = 7'h06;
  localparam logic [6:0] REG_SPECTRA  = 7'h07;
  localparam logic [6:0] REG_DROPPED  = 7'h08;
  localparam logic [6:0] REG_MASK0    = 7'h10;  // four registers a mask, masks at 0x10, 0x14, 0x18, 0x1C

  localparam logic [15:0] ID_VALUE = 16'h5053;

  // COMMAND COUNTERS
  localparam int CMD_FREEZE  = 0;
  localparam int CMD_READOUT = 1;
  localparam int CMD_REARM   = 2;
  localparam int CMD_CLEAR   = 3;
  localparam int CMD_ACK     = 4;       // clears the sticky overrun flag and the trigger source
  localparam int COMMANDS    = 5;

  typedef struct packed {
    logic        enable;
    logic [9:0]  threshold;
    logic [5:0]  row_hi;
    logic [5:0]  row_lo;
    logic [8:0]  bin_hi;
    logic [8:0]  bin_lo;
  } mask_cfg_t;

  typedef struct packed {
    logic                           fresh;   // image sent since a ring reset, not yet acknowledged
    logic [COMMANDS-1:0][2:0]       commands;
    mask_cfg_t [3:0]                masks;
    logic [15:0]                    sweep_interval;
    logic [2:0]                     decay_shift;
    logic [11:0]                    ref_level;      // two's complement
  } cfg_image_t;

  typedef struct packed {
    logic [COMMANDS-1:0][2:0]       commands_done;
    logic [15:0]                    dropped;
    logic [15:0]                    spectra;
    logic [3:0]                     trigger_source;
    logic                           overrun;
    logic                           clearing;
    logic                           readout_busy;
    logic                           frozen;
  } status_image_t;

endpackage
