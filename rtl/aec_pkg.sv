package aec_pkg;

  // sizing
  localparam int FAR_TAPS = 12;
  localparam int NEAR_TAPS = 16;
  localparam int TAPS = NEAR_TAPS + 2 * FAR_TAPS;
  localparam int LANES = 4;
  localparam int SPAN = FAR_TAPS + 3;

  // widths
  localparam int TAP_W = 20;
  localparam int PROD_W = TAP_W + 2;
  localparam int SUM_W = 28;
  localparam int RES_W = 12;
  localparam int TX_W = 10;
  localparam int EC_W = 8;
  localparam int WORD_W = 64;
  localparam int BANK_AW = 6;
  localparam int STORE_W = TAP_W + 1;
  localparam int DELAY_W = 12;

  // far-window delay range, in symbols
  localparam int FAR_DELAY_MIN = 78 - FAR_TAPS;
  localparam int FAR_DELAY_CEIL = 4109 - FAR_TAPS;
  localparam int FAR_DELAY_MAX = FAR_DELAY_CEIL > 4095 ? 4095 : FAR_DELAY_CEIL;

  // ec code scale: the replica is shifted right by EC_SHIFT_BASE + field
  localparam int EC_SHIFT_BASE = 4;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SOFT_RESET = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] PORT_BASE = 12'h200;
  localparam logic [11:0] PORT_STRIDE = 12'h200;
  localparam logic [8:0] REG_CTRL = 9'h000;
  localparam logic [8:0] REG_FAR0_DELAY = 9'h004;
  localparam logic [8:0] REG_FAR1_DELAY = 9'h008;
  localparam logic [8:0] REG_LMS = 9'h00C;
  localparam logic [8:0] REG_EC_SCALE = 9'h010;
  localparam logic [8:0] REG_TX_LEVEL_LOW = 9'h014;
  localparam logic [8:0] REG_TX_LEVEL_HIGH = 9'h018;
  localparam logic [8:0] REG_SAVE_CTRL = 9'h01C;
  localparam logic [8:0] REG_SAVE_STATUS = 9'h020;
  localparam logic [8:0] REG_TAP_BASE = 9'h100;
  localparam logic [31:0] ID_VALUE = 32'h4145_4301;

  // reset values
  localparam logic [DELAY_W-1:0] FAR_DELAY_RESET = 12'd1024;
  localparam logic [3:0] MU_SHIFT_RESET = 4'd4;
  localparam logic [TX_W-1:0] TX_LEVEL_M3_RESET = 10'd128;
  localparam logic [TX_W-1:0] TX_LEVEL_M1_RESET = 10'd384;
  localparam logic [TX_W-1:0] TX_LEVEL_P1_RESET = 10'd640;
  localparam logic [TX_W-1:0] TX_LEVEL_P3_RESET = 10'd896;

  // history control bundle, one per far window
  localparam int CTL_LOAD = 0;
  localparam int CTL_BANK_SEL = 1;
  localparam int CTL_VALID = 2;
  localparam int CTL_OFFSET = 3;
  localparam int CTL_W = 8;

endpackage
