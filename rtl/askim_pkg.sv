// ----------------------------------------------------------------------------
// askim_pkg.sv  Shared types and constants of Askim-DPP
// ----------------------------------------------------------------------------

package askim_pkg;

  // ------------------------------------------------------------ sizes
  localparam int CHANNELS     = 8;
  localparam int SAMPLE_BITS  = 12;
  localparam int WORD_BITS    = CHANNELS * SAMPLE_BITS;
  localparam int QUEUE_DEPTH  = 4;
  localparam int PRETRIG_SIZE = 16;

  // ------------------------------------------------------------ channel settings
  typedef struct packed {
    logic        enable;
    logic [12:0] threshold;
    logic [11:0] hysteresis;
    logic [3:0]  base_shift;
    logic [3:0]  pretrig;
    logic [7:0]  retrig;
    logic [7:0]  max_len_m1;
    logic [15:0] gain;
    logic [8:0]  holdoff;
    logic [11:0] base_preset;
  } chan_cfg_t;

  // ------------------------------------------------------------ closed window
  typedef struct packed {
    logic               lost;
    logic               unresolved;
    logic               truncated;
    logic               restart;
    logic [7:0]         len_m1;
    logic [3:0]         pre;
    logic [31:0]        trig;
    logic signed [21:0] integral;
  } chan_event_t;

  // ------------------------------------------------------------ reset values
  localparam logic [12:0] THRESHOLD_RESET  = 13'd100;
  localparam logic [11:0] HYSTERESIS_RESET = 12'd8;
  localparam logic [3:0]  BASE_SHIFT_RESET = 4'd8;
  localparam logic [3:0]  PRETRIG_RESET    = 4'd4;
  localparam logic [7:0]  RETRIG_RESET     = 8'd8;
  localparam logic [7:0]  MAX_LEN_RESET    = 8'd63;
  localparam logic [15:0] GAIN_RESET       = 16'h1000;
  localparam logic [8:0]  HOLDOFF_RESET    = 9'd256;
  localparam logic [11:0] PRESET_RESET     = 12'd0;

  // ------------------------------------------------------------ register map
  localparam logic [14:0] ADDR_CTRL        = 15'h0000;
  localparam logic [14:0] ADDR_STATUS      = 15'h0001;
  localparam logic [14:0] ADDR_BIST_CTRL   = 15'h0002;
  localparam logic [14:0] ADDR_BIST_RESULT = 15'h0003;
  localparam logic [14:0] ADDR_ID          = 15'h0004;
  localparam logic [14:0] ADDR_TIMESTAMP   = 15'h0005;
  localparam logic [14:0] ADDR_CHANNEL     = 15'h0100;
  localparam logic [14:0] ADDR_CORR        = 15'h1000;
  localparam logic [14:0] ADDR_SHAPE       = 15'h1100;

  localparam logic [31:0] CHIP_ID          = 32'h4153_0100;

endpackage
