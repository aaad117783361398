package sbr_pkg;

  localparam int NUM_LAYERS = 4;
  localparam int NUM_SYMBOLS = 14;
  localparam int NUM_PRB_MAX = 273;
  localparam int RE_PER_PRB = 12;
  localparam int QUADS_PER_PRB = 3;
  localparam int QUAD_BITS = 128;
  localparam int PRB_BITS = 384;
  localparam int NUM_BANKS = 8;
  localparam int INPUT_BUFFER_DEPTH = 6;

  localparam int UP_DATA_BITS = 256;
  localparam int UP_USER_BITS = 30;
  localparam int CP_DATA_BITS = 64;
  localparam int UL_DATA_BITS = 512;

endpackage
