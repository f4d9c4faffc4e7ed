// Gourami-SBR shared constants

package gourami_pkg;

  // window half-width in strips, 5 to 7
  localparam int WINDOW_HALF_WIDTH = 7;

  // seed centres owned by each edge window
  localparam int EDGE_SEEDS = WINDOW_HALF_WIDTH + 6;

  // stubs kept by each source
  localparam int SOURCE_STUBS = 3;

  // empty frame slot: position 0, bend -8
  localparam logic [11:0] EMPTY_STUB = 12'h008;

endpackage
