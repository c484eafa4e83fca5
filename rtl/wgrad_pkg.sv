// -----------------------------------------------------------------------------
// wgrad_pkg.sv
// Sizes shared by the tile and the top
// -----------------------------------------------------------------------------

package wgrad_pkg;

  // array
  localparam int TILES   = 8;
  localparam int COLUMNS = 8;
  localparam int PHASES  = 32 / COLUMNS;
  localparam int ROWS    = TILES;
  localparam int BLOCK_COLUMNS = COLUMNS * PHASES;

  // number formats
  localparam int BF16_WIDTH = 16;
  localparam int FP32_WIDTH = 32;
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;

  // Product and adder exponents are unsigned, true exponent plus 383, so
  // that an FP32 field e maps to 256 + e and the smallest product stays
  // above zero, which is kept for a zero operand.
  localparam int EXPONENT_WIDTH   = 10;
  localparam int EXPONENT_OFFSET  = 383;
  localparam int PRODUCT_WIDTH    = 2 * (BF16_WIDTH - 8);

  typedef struct packed {
    logic                      nan;
    logic                      infinity;
    logic                      sign;
    logic [EXPONENT_WIDTH-1:0] exponent;
    logic [PRODUCT_WIDTH-1:0]  significand;
  } product_t;

  // tile buses
  localparam int GRAD_WIDTH  = BF16_WIDTH * COLUMNS;
  localparam int ACT_WIDTH   = BF16_WIDTH * ROWS;
  localparam int DRAIN_WIDTH = FP32_WIDTH * ROWS;
  localparam int PHASE_WIDTH = (PHASES > 1) ? $clog2(PHASES) : 1;

  // west and east links
  localparam int OP_WIDTH   = 160;
  localparam int DESC_WIDTH = 64;
  localparam int BEAT_WIDTH = 128;
  localparam int BEATS_PER_TOKEN = 4;
  localparam int BEATS_PER_BLOCK = ROWS * BLOCK_COLUMNS * FP32_WIDTH / BEAT_WIDTH;

  // buffers
  localparam int BUFFER_TOKENS = 512;
  localparam int BLOCK_SLOTS   = 4;
  localparam int DESC_QUEUE_DEPTH = 16;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // descriptor fields
  localparam int DESC_COUNT_LSB  = 0;
  localparam int DESC_COUNT_MSB  = 15;

endpackage
