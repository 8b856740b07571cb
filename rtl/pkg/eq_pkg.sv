// Shared sizes and lane layouts of belitung-eq
package eq_pkg;

  // Feed-forward length, 2 to 4
  localparam int FFE_TAPS = 4;

  // Symbol and arithmetic widths
  localparam int SYMBOL_W   = 6;
  localparam int ROT_COEF_W = 6;
  localparam int ROT_OUT_W  = 7;
  localparam int TAP_W      = 7;
  localparam int FFE_OUT_W  = 8;
  localparam int TABLE_W    = 8;
  localparam int ANGLE_W    = 8;
  localparam int STEP_W     = 3;

  // Block geometry
  localparam int STREAMS          = 3;
  localparam int TRIPLES_PER_WORD = 3;
  localparam int WORDS_PER_BLOCK  = 88;
  localparam int OVERLAP          = 8;
  localparam int BLOCK_SYMBOLS    = 256;
  localparam int UNITS_PER_BLOCK  = 32;
  localparam int UNIT_SYMBOLS     = 8;
  localparam int HISTORIES        = 16;
  localparam int TILES            = 8;
  localparam int ROWS             = 4;
  localparam int SLOT_CYCLES      = 11;

  // Feed lane: data, valid, first word of a block
  localparam int FEED_DATA_W = 54;
  localparam int FEED_W      = 56;
  localparam int FEED_VALID  = 54;
  localparam int FEED_FIRST  = 55;

  // Decision lane: unit or sums word, valid, kind
  localparam int UNIT_W     = 48;
  localparam int DEC_W      = 50;
  localparam int DEC_VALID  = 48;
  localparam int DEC_KIND   = 49;
  localparam bit KIND_UNIT  = 1'b0;
  localparam bit KIND_SUMS  = 1'b1;
  localparam int SUMS_W     = 30;

  // Broadcast word: data, index, kind, valid, tile reset
  localparam int BC_DATA_W  = 64;
  localparam int BC_W       = 71;
  localparam int BC_INDEX   = 64;
  localparam int BC_KIND    = 68;
  localparam int BC_VALID   = 69;
  localparam int BC_RESET   = 70;
  localparam bit KIND_SET   = 1'b0;
  localparam bit KIND_TABLE = 1'b1;

  // Coefficient set layout (three broadcast words)
  localparam int SET_W          = 192;
  localparam int SET_TAPS_LSB   = 54;
  localparam int SET_MAX_TAPS   = 4;
  localparam int SET_BANK       = 138;
  localparam int TABLE_WORDS    = 6;
  localparam int TABLE_ENTRIES  = 48;

  // Scan chains per tile direction
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS  = 10;

endpackage
