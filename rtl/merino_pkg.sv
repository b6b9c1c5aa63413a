package merino_pkg;

  // weight depth, set from the first synthesis and tile placement
  localparam int WEIGHT_DEPTH = 8;
  localparam int WSEL_WIDTH = $clog2(WEIGHT_DEPTH);

  // column
  localparam int SLICES = 16;
  localparam int LANES = 10;
  localparam int PAIRS = LANES / 2;
  localparam int HOP_WIDTH = 4;
  localparam int PAIR_WIDTH = 3;
  localparam int SCAN_CHAINS_SLICE = 4;
  localparam int SCAN_CHAINS = SLICES * SCAN_CHAINS_SLICE + 2;

  // beats in one bank load: 80 x D
  localparam int LOAD_BEATS = SLICES * PAIRS * WEIGHT_DEPTH;

  // element formats
  localparam logic [1:0] FORMAT_E4M3 = 2'd0;
  localparam logic [1:0] FORMAT_E5M2 = 2'd1;
  localparam logic [1:0] FORMAT_E2M1 = 2'd2;
  localparam logic [1:0] FORMAT_INT8 = 2'd3;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

endpackage
