// Sizes and formats shared by the tile and the top.
package fjc_pkg;

  // SIZING
  parameter int SAMPLES_PER_TILE = 3;
  parameter int TILES = 16;
  parameter int ROW_TILES = TILES / 2;
  parameter int SAMPLES = SAMPLES_PER_TILE * TILES;

  // SAMPLE FORMATS
  parameter int IN_BITS = 8;                       // I or Q at the input
  parameter int OUT_BITS = 10;                     // I or Q at the output
  parameter int SAMPLE_BITS = 2 * IN_BITS;
  parameter int RESULT_BITS = 2 * OUT_BITS;

  // DELAY FORMATS
  parameter int WORD_BITS = 10;                    // dly_word and table entries, 1/256 sample
  parameter int DELAY_BITS = 9;                    // saturated delay: k in bit 8, mu in bits 7:0
  parameter int MU_BITS = 8;
  parameter int SLOT_BITS = DELAY_BITS * SAMPLES_PER_TILE;
  parameter int BUS_SLOTS = ROW_TILES;

  // ARITHMETIC
  parameter int COEF_BITS = 17;                    // C1 to C3, two's complement, 8 fraction bits
  parameter int STATE_BITS = 12;                   // Horner state, 2 fraction bits

  // EXCHANGE
  parameter int EXCHANGE_SAMPLES = 2;
  parameter int EXCHANGE_BITS = EXCHANGE_SAMPLES * SAMPLE_BITS;

  // TILE PORT WIDTHS
  parameter int TILE_IN_BITS = SAMPLES_PER_TILE * SAMPLE_BITS;
  parameter int TILE_OUT_BITS = SAMPLES_PER_TILE * RESULT_BITS;
  parameter int FEEDTHROUGH_BITS = TILE_OUT_BITS;
  parameter int DLY_IN_BITS = BUS_SLOTS * SLOT_BITS;
  parameter int DLY_OUT_BITS = (BUS_SLOTS - 1) * SLOT_BITS;
  parameter int TILE_CHAINS = 4;

  // JITTER TABLE
  parameter int TABLE_MACROS = 8;
  parameter int TABLE_ROWS = 128;
  parameter int ROW_BITS = 7;
  parameter int ENTRIES_PER_WORD = SAMPLES / TABLE_MACROS;
  parameter int TABLE_WORD_BITS = 64;
  parameter int ENTRY_BITS = 6;                    // index of an entry within a row, 0 to 47

  // TOP SCAN CHAINS
  parameter int TOP_CORE_CHAINS = 4;
  parameter int SCAN_CHAINS = 2 * TILE_CHAINS + TOP_CORE_CHAINS + 1;

  // PIPELINE CONSTANTS
  parameter int LATENCY = 13;
  parameter int DLY_LEAD = 7;
  parameter int SYNC_LEAD = 10;

  // REGISTER MAP
  parameter logic [31:0] ID_VALUE = 32'h464A_4301;

endpackage
