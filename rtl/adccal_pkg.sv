package adccal_pkg;

  // lags of the sample product, 1 to 3
  parameter int L = 3;

  localparam int SLICES = 64;
  localparam int TILES = 8;
  localparam int TILE_SLICES = 8;
  localparam int SUMS = 3 + L;

  localparam int S0_WIDTH = 32;
  localparam int S1_WIDTH = 33;
  localparam int S2_WIDTH = 34;
  localparam int LAG_WIDTH = 40;
  localparam int SUM_WIDTH = 40;

endpackage
