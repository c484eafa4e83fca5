// -----------------------------------------------------------------------------
// fp32_add.sv
// Four-stage FP32 accumulate of an exact product
// -----------------------------------------------------------------------------

module fp32_add
  import wgrad_pkg::*;
(
  input  logic                  clk,
  input  logic [FP32_WIDTH-1:0] accumulator,
  input  product_t              product,
  output logic [FP32_WIDTH-1:0] result
);

  localparam int SIGNIFICAND_WIDTH = 24;
  localparam int MAGNITUDE_WIDTH   = EXPONENT_WIDTH + SIGNIFICAND_WIDTH;
  localparam int SHIFT_WIDTH       = 5;
  localparam int WINDOW_WIDTH      = 2 * SIGNIFICAND_WIDTH + 2;
  localparam int ALIGNED_WIDTH     = SIGNIFICAND_WIDTH + 3;
  localparam int SUM_WIDTH         = ALIGNED_WIDTH + 1;

  // copies of the registers that steer whole shifters or inverters, each
  // copy serving one slice of the bits, to keep every register at 32 sinks
  localparam int SHIFT_COPIES    = 7;
  localparam int SUBTRACT_COPIES = 2;
  localparam int NORMAL_COPIES   = 3;

  // exponent bounds of a normal FP32 result in the offset form
  localparam logic [EXPONENT_WIDTH-1:0] LEAST_NORMAL    = EXPONENT_WIDTH'(EXPONENT_OFFSET - 126);
  localparam logic [EXPONENT_WIDTH-1:0] LEAST_OVERFLOW  = EXPONENT_WIDTH'(EXPONENT_OFFSET + 128);

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, compare magnitudes, order the operands
  // ---------------------------------------------------------------------------

  logic                       accumulator_zero;
  logic                       accumulator_infinity;
  logic                       accumulator_nan;
  logic [MAGNITUDE_WIDTH-1:0] accumulator_magnitude;
  logic [MAGNITUDE_WIDTH-1:0] product_magnitude;
  logic                       product_larger;
  logic [EXPONENT_WIDTH-1:0]  accumulator_lead;
  logic [EXPONENT_WIDTH-1:0]  product_lead;
  logic [SHIFT_WIDTH-1:0]     accumulator_shift;
  logic [SHIFT_WIDTH-1:0]     product_shift;

  assign accumulator_zero     = accumulator[30:23] == 8'h00;
  assign accumulator_infinity = accumulator[30:23] == 8'hFF && accumulator[22:0] == 23'h0;
  assign accumulator_nan      = accumulator[30:23] == 8'hFF && accumulator[22:0] != 23'h0;

  // an FP32 field e is 256 + e in the offset form
  assign accumulator_magnitude = accumulator_zero ? '0 : {2'b01, accumulator[30:23], 1'b1, accumulator[22:0]};
  assign product_magnitude     = {product.exponent, product.significand, {(SIGNIFICAND_WIDTH - PRODUCT_WIDTH){1'b0}}};
  assign product_larger        = product_magnitude > accumulator_magnitude;

  // Both exponent differences are formed ahead of the compare to keep them
  // off its path. A difference of 32 or more is clamped to 31, which already
  // moves the whole operand into sticky.
  assign accumulator_lead  = accumulator_magnitude[MAGNITUDE_WIDTH-1 -: EXPONENT_WIDTH] - product.exponent;
  assign product_lead      = product.exponent - accumulator_magnitude[MAGNITUDE_WIDTH-1 -: EXPONENT_WIDTH];
  assign accumulator_shift = accumulator_lead[EXPONENT_WIDTH-1:SHIFT_WIDTH] != '0 ? '1 : accumulator_lead[SHIFT_WIDTH-1:0];
  assign product_shift     = product_lead[EXPONENT_WIDTH-1:SHIFT_WIDTH] != '0 ? '1 : product_lead[SHIFT_WIDTH-1:0];

  logic [SIGNIFICAND_WIDTH-1:0] order_large;
  logic [SIGNIFICAND_WIDTH-1:0] order_small;
  logic [EXPONENT_WIDTH-1:0]    order_exponent;
  logic [SHIFT_WIDTH-1:0]       order_shift [SHIFT_COPIES];
  logic                         order_subtract [SUBTRACT_COPIES];
  logic                         order_sign;
  logic                         order_zero_sign;
  logic                         order_nan;
  logic                         order_infinity;
  logic                         order_infinity_sign;

  always_ff @(posedge clk) begin
    order_large         <= product_larger ? product_magnitude[SIGNIFICAND_WIDTH-1:0] : accumulator_magnitude[SIGNIFICAND_WIDTH-1:0];
    order_small         <= product_larger ? accumulator_magnitude[SIGNIFICAND_WIDTH-1:0] : product_magnitude[SIGNIFICAND_WIDTH-1:0];
    order_exponent      <= product_larger ? product.exponent : accumulator_magnitude[MAGNITUDE_WIDTH-1 -: EXPONENT_WIDTH];
    order_sign          <= product_larger ? product.sign : accumulator[31];
    order_zero_sign     <= accumulator[31] && product.sign;
    order_nan           <= accumulator_nan || product.nan || (accumulator_infinity && product.infinity && accumulator[31] != product.sign);
    order_infinity      <= accumulator_infinity || product.infinity;
    order_infinity_sign <= accumulator_infinity ? accumulator[31] : product.sign;
    for (int k = 0; k < SHIFT_COPIES; k++) begin
      order_shift[k] <= product_larger ? product_shift : accumulator_shift;
    end
    for (int k = 0; k < SUBTRACT_COPIES; k++) begin
      order_subtract[k] <= accumulator[31] ^ product.sign;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: align the smaller operand
  // ---------------------------------------------------------------------------

  logic [WINDOW_WIDTH-1:0]  shifted [SHIFT_COPIES];
  logic [WINDOW_WIDTH-1:0]  window;
  logic [ALIGNED_WIDTH-1:0] aligned;
  logic [SUM_WIDTH-1:0]     extended;
  logic [SUM_WIDTH-1:0]     operand;

  always_comb begin
    for (int k = 0; k < SHIFT_COPIES; k++) begin
      shifted[k] = {order_small, {(WINDOW_WIDTH - SIGNIFICAND_WIDTH){1'b0}}} >> order_shift[k];
    end
    for (int i = 0; i < WINDOW_WIDTH; i++) begin
      window[i] = shifted[i * SHIFT_COPIES / WINDOW_WIDTH][i];
    end
  end

  // Guard and round bits, then sticky over all that is shifted further. No
  // bit falls off the window up to a shift of 26, and a larger shift leaves
  // the leading one among the sticky bits.
  assign aligned = {window[WINDOW_WIDTH-1 -: ALIGNED_WIDTH-1], window[WINDOW_WIDTH-ALIGNED_WIDTH:0] != '0};

  // a subtraction adds the inverted operand and a carry in the next stage
  assign extended = {1'b0, aligned};

  always_comb begin
    for (int i = 0; i < SUM_WIDTH; i++) begin
      operand[i] = extended[i] ^ order_subtract[i * SUBTRACT_COPIES / SUM_WIDTH];
    end
  end

  logic [SIGNIFICAND_WIDTH-1:0] align_large;
  logic [SUM_WIDTH-1:0]         align_small;
  logic [EXPONENT_WIDTH-1:0]    align_exponent;
  logic                         align_subtract;
  logic                         align_sign;
  logic                         align_zero_sign;
  logic                         align_nan;
  logic                         align_infinity;
  logic                         align_infinity_sign;

  always_ff @(posedge clk) begin
    align_large         <= order_large;
    align_small         <= operand;
    align_exponent      <= order_exponent;
    align_subtract      <= order_subtract[0];
    align_sign          <= order_sign;
    align_zero_sign     <= order_zero_sign;
    align_nan           <= order_nan;
    align_infinity      <= order_infinity;
    align_infinity_sign <= order_infinity_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: add, count leading zeros
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0]   total;
  logic [SHIFT_WIDTH-1:0] leading_zeros;

  // The larger magnitude comes first, so the total is never negative.
  assign total = {1'b0, align_large, 3'b000} + align_small + SUM_WIDTH'(align_subtract);

  always_comb begin
    leading_zeros = SHIFT_WIDTH'(SUM_WIDTH);
    for (int i = 0; i < SUM_WIDTH; i++) begin
      if (total[i]) begin
        leading_zeros = SHIFT_WIDTH'(SUM_WIDTH - 1 - i);
      end
    end
  end

  logic [SUM_WIDTH-1:0]      sum_total;
  logic [SHIFT_WIDTH-1:0]    sum_leading_zeros [NORMAL_COPIES];
  logic                      sum_exact_zero;
  logic [EXPONENT_WIDTH-1:0] sum_exponent;
  logic                      sum_sign;
  logic                      sum_zero_sign;
  logic                      sum_nan;
  logic                      sum_infinity;
  logic                      sum_infinity_sign;

  always_ff @(posedge clk) begin
    sum_total         <= total;
    sum_exact_zero    <= total == '0;
    sum_exponent      <= align_exponent + EXPONENT_WIDTH'(1);
    sum_sign          <= align_sign;
    sum_zero_sign     <= align_zero_sign;
    sum_nan           <= align_nan;
    sum_infinity      <= align_infinity;
    sum_infinity_sign <= align_infinity_sign;
    for (int k = 0; k < NORMAL_COPIES; k++) begin
      sum_leading_zeros[k] <= leading_zeros;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: normalize, round to nearest even, range check
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0]         normal_copy [NORMAL_COPIES];
  logic [SUM_WIDTH-1:0]         normal;
  logic [SIGNIFICAND_WIDTH-1:0] kept;
  logic                         round_up;
  logic [SIGNIFICAND_WIDTH:0]   rounded;
  logic [EXPONENT_WIDTH-1:0]    exponent;
  logic                         overflow;
  logic                         underflow;

  always_comb begin
    for (int k = 0; k < NORMAL_COPIES; k++) begin
      normal_copy[k] = sum_total << sum_leading_zeros[k];
    end
    for (int i = 0; i < SUM_WIDTH; i++) begin
      normal[i] = normal_copy[i * NORMAL_COPIES / SUM_WIDTH][i];
    end
  end

  assign kept      = normal[SUM_WIDTH-1 -: SIGNIFICAND_WIDTH];
  assign round_up  = normal[3] && (normal[2:0] != 3'b000 || kept[0]);
  assign rounded   = {1'b0, kept} + (SIGNIFICAND_WIDTH + 1)'(round_up);
  assign exponent  = sum_exponent - EXPONENT_WIDTH'(sum_leading_zeros[0]) + EXPONENT_WIDTH'(rounded[SIGNIFICAND_WIDTH]);
  assign overflow  = exponent >= LEAST_OVERFLOW;
  assign underflow = exponent < LEAST_NORMAL;

  // A carry out of the rounding leaves the fraction bits at zero, so they are
  // taken from the rounded value in either case.
  always_comb begin
    if (sum_nan) begin
      result = FP32_QNAN;
    end else if (sum_infinity) begin
      result = {sum_infinity_sign, 8'hFF, 23'h0};
    end else if (sum_exact_zero) begin
      result = {sum_zero_sign, 31'h0};
    end else if (overflow) begin
      result = {sum_sign, 8'hFF, 23'h0};
    end else if (underflow) begin
      result = {sum_sign, 31'h0};
    end else begin
      result = {sum_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
