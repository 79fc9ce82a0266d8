package afs_pkg;

  // filter size
  localparam int TAPS = 19;
  localparam int HALF = (TAPS - 1) / 2;
  localparam int COEFS = (TAPS + 1) / 2;
  localparam int LOOKAHEAD = (3 + HALF) / 4;
  localparam int LOOKBACK = (HALF + 3) / 4;

  // pixel and beat
  localparam int PIXEL_BITS = 14;
  localparam int LANES = 4;
  localparam int BEAT_BITS = PIXEL_BITS * LANES;
  localparam int COEF_BITS = 12;

  // tile and band span sums
  localparam int TILE_ENERGY_BITS = 42;
  localparam int TILE_COUNT_BITS = 12;
  localparam int SUM_ENERGY_BITS = 44;
  localparam int SUM_COUNT_BITS = 14;

  // window record
  localparam int RECORD_ENERGY_BITS = 45;
  localparam int RECORD_COUNT_BITS = 19;

  // array
  localparam int BANDS = 4;
  localparam int SCAN_CHAINS = 20;
  localparam int TILE_SCAN_CHAINS = 4;

endpackage
