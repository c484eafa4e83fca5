// -----------------------------------------------------------------------------
// wgrad_model_pkg.sv
// Bit-exact reference model of the weight-gradient block
// -----------------------------------------------------------------------------

package wgrad_model_pkg;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  localparam int ROWS            = 8;
  localparam int COLUMNS         = 32;
  localparam int BEATS_PER_TOKEN = 4;
  localparam int BEATS_PER_BLOCK = 64;

  localparam logic [31:0] FP32_QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;

  typedef logic [15:0]  bf16_t;
  typedef logic [31:0]  fp32_t;
  typedef logic [159:0] operand_beat_t;
  typedef logic [127:0] east_beat_t;
  typedef logic [63:0]  descriptor_t;

  // act[k] is activation k (row k), grad[n] is output gradient n (column n)
  typedef struct packed {
    logic [COLUMNS-1:0][15:0] grad;
    logic [ROWS-1:0][15:0]    act;
  } token_t;

  // element (r, n) is block[r][n]
  typedef logic [ROWS-1:0][COLUMNS-1:0][31:0] block_t;

  typedef enum logic [1:0] {
    CLASS_ZERO,
    CLASS_FINITE,
    CLASS_INF,
    CLASS_NAN
  } value_class_t;

  // A value is (-1)^sign x significand x 2^lsb_exponent. Finite nonzero
  // values keep their significand as an integer, so products stay exact.
  typedef struct packed {
    value_class_t class_;
    logic         sign;
    logic [23:0]  significand;
    int           lsb_exponent;
  } value_t;

  // Bit 0 of the fixed-point sum weighs 2^FIXED_LSB. The smallest product
  // bit is 2^-266 and the largest product stays below 2^256, so every
  // accumulator and product fits without loss.
  localparam int FIXED_LSB   = -300;
  localparam int FIXED_WIDTH = 600;
  typedef logic [FIXED_WIDTH-1:0] fixed_t;

  // ===========================================================================
  // Model
  // ===========================================================================

  // The functions are static class methods so that the simulator builds each
  // one once instead of expanding it at every call site.
  class wgrad_model;

    // -------------------------------------------------------------------------
    // Decoding
    // -------------------------------------------------------------------------

    // Exponent 0 reads as a zero of its sign, subnormals included.
    static function value_t decode_bf16(bf16_t x);
      value_t v;
      v.sign         = x[15];
      v.significand  = '0;
      v.lsb_exponent = 0;
      if (x[14:7] == 8'd0) begin
        v.class_ = CLASS_ZERO;
      end else if (x[14:7] == 8'hFF) begin
        v.class_ = (x[6:0] == 7'd0) ? CLASS_INF : CLASS_NAN;
      end else begin
        v.class_       = CLASS_FINITE;
        v.significand  = {16'd0, 1'b1, x[6:0]};
        v.lsb_exponent = int'(x[14:7]) - 127 - 7;
      end
      return v;
    endfunction

    // An accumulator is never subnormal; exponent 0 is taken as a zero.
    static function value_t decode_fp32(fp32_t x);
      value_t v;
      v.sign         = x[31];
      v.significand  = '0;
      v.lsb_exponent = 0;
      if (x[30:23] == 8'd0) begin
        v.class_ = CLASS_ZERO;
      end else if (x[30:23] == 8'hFF) begin
        v.class_ = (x[22:0] == 23'd0) ? CLASS_INF : CLASS_NAN;
      end else begin
        v.class_       = CLASS_FINITE;
        v.significand  = {1'b1, x[22:0]};
        v.lsb_exponent = int'(x[30:23]) - 127 - 23;
      end
      return v;
    endfunction

    // Values that an accumulator may legally hold
    static function bit is_accumulator_state(fp32_t x);
      if (x[30:23] == 8'd0)
        return x[22:0] == 23'd0;
      if (x[30:23] == 8'hFF)
        return x[22:0] == 23'd0 || x == FP32_QNAN;
      return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Exact product
    // -------------------------------------------------------------------------

    static function value_t product(bf16_t activation, bf16_t gradient);
      value_t a = decode_bf16(activation);
      value_t g = decode_bf16(gradient);
      value_t p;
      p.sign         = a.sign ^ g.sign;
      p.significand  = '0;
      p.lsb_exponent = 0;
      if (a.class_ == CLASS_NAN || g.class_ == CLASS_NAN)
        p.class_ = CLASS_NAN;
      else if ((a.class_ == CLASS_INF && g.class_ == CLASS_ZERO) ||
               (a.class_ == CLASS_ZERO && g.class_ == CLASS_INF))
        p.class_ = CLASS_NAN;
      else if (a.class_ == CLASS_INF || g.class_ == CLASS_INF)
        p.class_ = CLASS_INF;
      else if (a.class_ == CLASS_ZERO || g.class_ == CLASS_ZERO)
        p.class_ = CLASS_ZERO;
      else begin
        p.class_       = CLASS_FINITE;
        p.significand  = a.significand * g.significand;
        p.lsb_exponent = a.lsb_exponent + g.lsb_exponent;
      end
      return p;
    endfunction

    // -------------------------------------------------------------------------
    // Accumulation
    // -------------------------------------------------------------------------

    static function fixed_t to_fixed(value_t v);
      fixed_t f = '0;
      f[23:0] = v.significand;
      return f << (v.lsb_exponent - FIXED_LSB);
    endfunction

    static function fp32_t pack_zero(logic sign);
      return {sign, 31'd0};
    endfunction

    static function fp32_t pack_inf(logic sign);
      return {sign, 8'hFF, 23'd0};
    endfunction

    // One accumulate step of an element
    static function fp32_t accumulate_value(fp32_t accumulator, value_t p);
      value_t a = decode_fp32(accumulator);
      fixed_t a_fixed;
      fixed_t p_fixed;
      fixed_t sum;
      fixed_t rest;
      logic   sum_sign;
      int     msb;
      int     exponent;
      logic [24:0] kept;
      logic   round_bit;
      logic   sticky;

      // NaN and infinity rules
      if (a.class_ == CLASS_NAN || p.class_ == CLASS_NAN)
        return FP32_QNAN;
      if (a.class_ == CLASS_INF && p.class_ == CLASS_INF && a.sign != p.sign)
        return FP32_QNAN;
      if (a.class_ == CLASS_INF)
        return pack_inf(a.sign);
      if (p.class_ == CLASS_INF)
        return pack_inf(p.sign);

      // exact signed sum
      a_fixed = (a.class_ == CLASS_FINITE) ? to_fixed(a) : '0;
      p_fixed = (p.class_ == CLASS_FINITE) ? to_fixed(p) : '0;
      if (a.sign == p.sign) begin
        sum      = a_fixed + p_fixed;
        sum_sign = a.sign;
      end else if (a_fixed >= p_fixed) begin
        sum      = a_fixed - p_fixed;
        sum_sign = a.sign;
      end else begin
        sum      = p_fixed - a_fixed;
        sum_sign = p.sign;
      end

      // exact zero
      if (sum == '0)
        return (a.sign && p.sign) ? pack_zero(1'b1) : pack_zero(1'b0);

      // leading one
      msb = FIXED_WIDTH - 1;
      while (!sum[msb])
        msb--;

      // Round to 24 bits in the binade of the sum. The lowest nonzero bit of
      // any operand is bit 34, so msb - 24 is never negative.
      kept      = {1'b0, 24'(sum >> (msb - 23))};
      round_bit = sum[msb-24];
      rest      = sum << (FIXED_WIDTH - (msb - 24));
      sticky    = (msb > 24) && (rest != '0);
      if (round_bit && (sticky || kept[0]))
        kept = kept + 25'd1;
      exponent = msb + FIXED_LSB;
      if (kept[24]) begin
        kept     = kept >> 1;
        exponent = exponent + 1;
      end

      // range
      if (exponent >= 128)
        return pack_inf(sum_sign);
      if (exponent < -126)
        return pack_zero(sum_sign);
      return {sum_sign, 8'(exponent + 127), kept[22:0]};
    endfunction

    static function fp32_t accumulate(fp32_t accumulator, bf16_t activation,
                                         bf16_t gradient);
      return accumulate_value(accumulator, product(activation, gradient));
    endfunction

    // -------------------------------------------------------------------------
    // Blocks
    // -------------------------------------------------------------------------

    static function block_t zero_block();
      return '0;
    endfunction

    // Adds one token to every element. The first token of a segment starts
    // from a block of +0.0.
    static function block_t block_step(block_t block, token_t token);
      block_t next;
      int     r;
      int     n;
      for (int element = 0; element < ROWS * COLUMNS; element++) begin
        r = element / COLUMNS;
        n = element % COLUMNS;
        next[r][n] = accumulate(block[r][n], token.act[r], token.grad[n]);
      end
      return next;
    endfunction

    static function block_t segment_block(token_t tokens[$]);
      block_t block = zero_block();
      foreach (tokens[t])
        block = block_step(block, tokens[t]);
      return block;
    endfunction

    static function bit block_has_nan(block_t block);
      for (int element = 0; element < ROWS * COLUMNS; element++)
        if (block[element / COLUMNS][element % COLUMNS] == FP32_QNAN)
          return 1'b1;
      return 1'b0;
    endfunction

    // Either sign of infinity
    static function bit block_has_infinity(block_t block);
      for (int element = 0; element < ROWS * COLUMNS; element++)
        if (block[element / COLUMNS][element % COLUMNS][30:0] == FP32_INFINITY[30:0])
          return 1'b1;
      return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Port formats
    // -------------------------------------------------------------------------

    static function operand_beat_t operand_beat(token_t token, int beat);
      operand_beat_t data;
      for (int i = 0; i < 8; i++)
        data[16*i +: 16] = token.grad[8*beat + i];
      data[143:128] = token.act[2*beat];
      data[159:144] = token.act[2*beat + 1];
      return data;
    endfunction

    // Beat m carries column m/2, rows 0 to 3 when m is even and 4 to 7 when odd.
    static function east_beat_t east_beat(block_t block, int beat);
      east_beat_t data;
      int column    = beat / 2;
      int row_base  = (beat % 2) * 4;
      for (int q = 0; q < 4; q++)
        data[32*q +: 32] = block[row_base + q][column];
      return data;
    endfunction

  endclass

endpackage
