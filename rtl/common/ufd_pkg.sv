package ufd_pkg;

  // window and graph sizes
  localparam int WINDOW_ROUNDS = 4;
  localparam int CHECKS = 24;
  localparam int QUBITS = 49;
  localparam int VERTICES = CHECKS * WINDOW_ROUNDS;
  localparam int EDGES = 73 * WINDOW_ROUNDS;
  localparam int BOUNDARY = VERTICES;
  localparam int PTR_BITS = $clog2(VERTICES + 1);

  // saved state
  localparam int STATE_BITS = 8 + 2 * VERTICES + 2 * EDGES + (PTR_BITS + 2) * (VERTICES + 1);
  localparam int STATE_BEATS = (STATE_BITS + 63) / 64;
  localparam int STATE_ROWS = (STATE_BEATS + 1) / 2;

  // link beat kinds
  localparam logic [2:0] KIND_JOB = 3'd1;
  localparam logic [2:0] KIND_RELOAD = 3'd2;
  localparam logic [2:0] KIND_PREEMPT = 3'd3;
  localparam logic [2:0] KIND_FRAME = 3'd4;
  localparam logic [2:0] KIND_CARRY = 3'd5;
  localparam logic [2:0] KIND_SAVE = 3'd6;

  // pool sizes
  localparam int TILES = 8;
  localparam int PATCHES = 32;
  localparam int ENTRIES = 2 * PATCHES;

  // scan chains
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 50;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
