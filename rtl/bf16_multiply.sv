// -----------------------------------------------------------------------------
// bf16_multiply.sv
// Exact BF16 product in two pipeline stages
// -----------------------------------------------------------------------------

module bf16_multiply
  import wgrad_pkg::*;
(
  input  logic                  clk,
  input  logic [BF16_WIDTH-1:0] activation,
  input  logic [BF16_WIDTH-1:0] gradient,
  output product_t              product
);

  localparam int FRACTION_WIDTH    = 7;
  localparam int SIGNIFICAND_WIDTH = FRACTION_WIDTH + 1;
  localparam int HALF_WIDTH        = SIGNIFICAND_WIDTH / 2;
  localparam int PARTIAL_WIDTH     = SIGNIFICAND_WIDTH + HALF_WIDTH;

  // Two BF16 exponents carry twice the bias of 127.
  localparam logic [EXPONENT_WIDTH-1:0] PRODUCT_OFFSET = EXPONENT_WIDTH'(EXPONENT_OFFSET - 254);

  // ---------------------------------------------------------------------------
  // Stage 1: classes, exponent sum, partial products
  // ---------------------------------------------------------------------------

  logic                         activation_zero;
  logic                         activation_infinity;
  logic                         activation_nan;
  logic                         gradient_zero;
  logic                         gradient_infinity;
  logic                         gradient_nan;
  logic [SIGNIFICAND_WIDTH-1:0] activation_significand;
  logic [SIGNIFICAND_WIDTH-1:0] gradient_significand;

  // exponent 0 reads as zero, subnormals included
  assign activation_zero     = activation[14:7] == 8'h00;
  assign activation_infinity = activation[14:7] == 8'hFF && activation[6:0] == 7'h00;
  assign activation_nan      = activation[14:7] == 8'hFF && activation[6:0] != 7'h00;
  assign gradient_zero       = gradient[14:7] == 8'h00;
  assign gradient_infinity   = gradient[14:7] == 8'hFF && gradient[6:0] == 7'h00;
  assign gradient_nan        = gradient[14:7] == 8'hFF && gradient[6:0] != 7'h00;

  assign activation_significand = {1'b1, activation[6:0]};
  assign gradient_significand   = {1'b1, gradient[6:0]};

  logic                      reduce_sign;
  logic                      reduce_zero;
  logic                      reduce_infinity;
  logic                      reduce_nan;
  logic [EXPONENT_WIDTH-1:0] reduce_exponent;
  logic [PARTIAL_WIDTH-1:0]  reduce_low;
  logic [PARTIAL_WIDTH-1:0]  reduce_high;

  // The 8 x 8 significand product is split into two 8 x 4 products here and
  // added in the next stage, because one stage cannot hold the whole multiply.
  always_ff @(posedge clk) begin
    reduce_sign     <= activation[15] ^ gradient[15];
    reduce_nan      <= activation_nan || gradient_nan || (activation_zero && gradient_infinity) || (activation_infinity && gradient_zero);
    reduce_infinity <= activation_infinity || gradient_infinity;
    reduce_zero     <= activation_zero || gradient_zero;
    reduce_exponent <= EXPONENT_WIDTH'(activation[14:7]) + EXPONENT_WIDTH'(gradient[14:7]) + PRODUCT_OFFSET;
    reduce_low      <= PARTIAL_WIDTH'(activation_significand) * PARTIAL_WIDTH'(gradient_significand[HALF_WIDTH-1:0]);
    reduce_high     <= PARTIAL_WIDTH'(activation_significand) * PARTIAL_WIDTH'(gradient_significand[SIGNIFICAND_WIDTH-1:HALF_WIDTH]);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: final add, normalization, special cases
  // ---------------------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0] full_product;
  logic [PRODUCT_WIDTH-1:0] normal_product;
  logic [EXPONENT_WIDTH-1:0] normal_exponent;

  assign full_product    = PRODUCT_WIDTH'(reduce_low) + {reduce_high, {HALF_WIDTH{1'b0}}};
  assign normal_product  = full_product[PRODUCT_WIDTH-1] ? full_product : {full_product[PRODUCT_WIDTH-2:0], 1'b0};
  assign normal_exponent = reduce_exponent + EXPONENT_WIDTH'(full_product[PRODUCT_WIDTH-1]);

  // A zero product takes exponent and significand 0, so that it always
  // aligns below the accumulator. The infinity flag may also be set on a
  // NaN, which the adder checks first.
  always_ff @(posedge clk) begin
    product.sign        <= reduce_sign;
    product.nan         <= reduce_nan;
    product.infinity    <= reduce_infinity;
    product.exponent    <= reduce_zero ? '0 : normal_exponent;
    product.significand <= reduce_zero ? '0 : normal_product;
  end

endmodule
