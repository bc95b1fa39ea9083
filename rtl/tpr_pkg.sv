// Shared sizes, formats and latencies of the rebinner.
package tpr_pkg;

  // DETECTOR AND TILES
  localparam int ROWS = 16;
  localparam int TILE_CHANNELS = 32;
  localparam int TILE_BEATS = 256;
  localparam int SLOTS = 4;
  localparam int MAX_PLANES = 64;
  localparam int MAX_TILES = 32;
  localparam int RESET_PLANES = 48;
  localparam int RESET_TILES = 24;

  // MEMORIES
  localparam int BANKS = 8;
  localparam int BANK_ADDR_WIDTH = 9;
  localparam int TABLE_ADDR_WIDTH = 9;
  localparam int COEF_ADDR_WIDTH = 6;
  localparam int MACROS = 11;

  // Request in cycle t, registered read data valid in cycle t + latency
  localparam int BANK_READ_LATENCY = 2;
  localparam int TABLE_READ_LATENCY = 3;
  localparam int SAMPLE_LATENCY = 3;

  // GEOMETRY
  localparam int FRACTION_BITS = 10;
  localparam int TERM_FRACTION_BITS = 14;
  localparam int ROW_MAX_Q10 = 15 * 1024 - 1;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PLANES = 16'h0008;
  localparam logic [15:0] ADDR_TILES = 16'h000C;
  localparam logic [15:0] ADDR_CONFIG = 16'h0010;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] CHAN_BASE = 16'h4000;

  // TEST ACCESS PORT
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h3B7E_0001;

endpackage
