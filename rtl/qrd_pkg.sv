// Shared sizes and arithmetic constants of Rockling-QRD.
package qrd_pkg;

  // CORDIC
  localparam int MICRO_ROTATIONS = 12;
  localparam int GAIN_NUMERATOR = 39797;   // 1/K as GAIN_NUMERATOR / 2**GAIN_SHIFT
  localparam int GAIN_SHIFT = 16;

  // Number formats
  localparam int ROTATOR_WIDTH = 18;       // Q5.13
  localparam int BANK_WIDTH = 16;          // Q5.11
  localparam int INPUT_WIDTH = 16;         // Q1.15
  localparam int WEIGHT_WIDTH = 16;        // Q0.16
  localparam int NORM_WIDTH = 36;          // units of 2**-22
  localparam int SCORE_WIDTH = NORM_WIDTH + WEIGHT_WIDTH;

  // Problem size
  localparam int ANTENNAS = 64;
  localparam int CANDIDATES = 32;
  localparam int MAX_USERS = 8;
  localparam int TILES = 8;
  localparam int ROWS_PER_TILE = 8;
  localparam int GROUP_SIZE = 16;
  localparam int SLOT_CYCLES = 16;

  // Bank
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_WIDTH = 7;
  localparam int BANK_DATA_WIDTH = 64;

  // Streams
  localparam int INGEST_WIDTH = 128;
  localparam int RESULT_WIDTH = 64;
  localparam int WEIGHT_BEATS = 4;
  localparam int COLUMN_BEATS = 16;
  localparam int PACKET_BEATS = WEIGHT_BEATS + CANDIDATES * COLUMN_BEATS;

  // Scan
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 20;

endpackage
