// Tile parameters

package gemv_pkg;

  // MAC columns per slice (legal 12 to 16)
  localparam int MAC_COLUMNS = 16;

  localparam int SLICES = 4;
  localparam int RANKS = 8;
  localparam int FLIT_BITS = 128;
  localparam int HDR_BITS = 20;
  localparam int SCAN_CHAINS = 24;
  localparam int PART_SCAN_CHAINS = 4;
  localparam logic [31:0] TILE_ID = 32'h5047_4D56;

endpackage
