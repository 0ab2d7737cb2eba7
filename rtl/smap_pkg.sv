package smap_pkg;

  // Sizing
  localparam int LANES_PER_TILE = 9;
  localparam int TILES = 8;
  localparam int LANES = TILES * LANES_PER_TILE;
  localparam int CHAINS_PER_TILE = 8;

  // Bit buffer
  localparam int ROW_BITS = 1024;
  localparam int BUFFER_ROWS = 128;
  localparam int ROW_INDEX_BITS = 7;
  localparam int POINTER_BITS = 10;
  localparam int CHUNK_BITS = 64;
  localparam int CHUNKS = ROW_BITS / CHUNK_BITS;

  // Point table
  localparam int TABLE_ROWS = 64;
  localparam int TABLE_ADDR_BITS = 6;
  localparam int TABLE_WORD_BITS = 256;
  localparam int LEVELS = 16;
  localparam int LEVEL_BITS = 10;
  localparam int OFFSET_BITS = 4;
  localparam int ROW_FIELD_BITS = LEVELS * LEVEL_BITS + 4 * OFFSET_BITS + 2;
  localparam int CODING_Z4_BIT = 176;
  localparam int SHAPING_Z4_BIT = 177;

  // Lanes and symbols
  localparam int GROUP_BITS = 13;
  localparam int SYMBOL_BITS = 4 * LEVEL_BITS;
  localparam int SUBFRAME_MAX_BITS = 8 * LANES_PER_TILE * 13;

  // Credit loop and registers
  localparam int CREDIT_BITS = 24;
  localparam int SETTING_BITS = 5;
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;

endpackage
