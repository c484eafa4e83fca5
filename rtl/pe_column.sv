// -----------------------------------------------------------------------------
// pe_column.sv
// Multiply-accumulate column with accumulator and shadow banks
// -----------------------------------------------------------------------------

module pe_column
  import wgrad_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  valid,
  input  logic [PHASE_WIDTH-1:0]                phase,
  input  logic                                  first,
  input  logic                                  last,
  input  logic [BF16_WIDTH-1:0]                 activation,
  input  logic [BF16_WIDTH-1:0]                 gradient,
  output logic [PHASES-1:0][FP32_WIDTH-1:0]     shadow
);

  // ---------------------------------------------------------------------------
  // Reset copy
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  logic [BF16_WIDTH-1:0] operand_activation;
  logic [BF16_WIDTH-1:0] operand_gradient;

  always_ff @(posedge clk) begin
    operand_activation <= activation;
    operand_gradient   <= gradient;
  end

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  // index s holds the control of the register at T0+s
  logic [5:1]                  valid_stage;
  logic [5:1]                  last_stage;
  logic [2:1]                  first_stage;
  logic [PHASE_WIDTH-1:0]      phase_stage [5:1];
  logic [PHASES-1:0]           read_select;
  logic [PHASES-1:0]           accumulator_write;
  logic [PHASES-1:0]           shadow_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:1], valid};
    end
  end

  always_ff @(posedge clk) begin
    last_stage     <= {last_stage[4:1], last};
    first_stage    <= {first_stage[1], first};
    phase_stage[1] <= phase;
    for (int s = 2; s <= 5; s++) begin
      phase_stage[s] <= phase_stage[s-1];
    end
  end

  // A first token reads no bank, which gives +0.0 at the adder.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PHASES; p++) begin
      read_select[p] <= phase_stage[2] == PHASE_WIDTH'(p) && !first_stage[2];
    end
  end

  // one enable per bank, straight from a register into its clock gate
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator_write <= '0;
      shadow_write      <= '0;
    end else begin
      for (int p = 0; p < PHASES; p++) begin
        accumulator_write[p] <= valid_stage[5] && phase_stage[5] == PHASE_WIDTH'(p) && !last_stage[5];
        shadow_write[p]      <= valid_stage[5] && phase_stage[5] == PHASE_WIDTH'(p) && last_stage[5];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply and add
  // ---------------------------------------------------------------------------

  product_t              product;
  logic [FP32_WIDTH-1:0] accumulator_read;
  logic [FP32_WIDTH-1:0] result;

  bf16_multiply u_multiply (
    .clk        (clk),
    .activation (operand_activation),
    .gradient   (operand_gradient),
    .product    (product)
  );

  fp32_add u_add (
    .clk         (clk),
    .accumulator (accumulator_read),
    .product     (product),
    .result      (result)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [PHASES-1:0][FP32_WIDTH-1:0] accumulator;

  for (genvar p = 0; p < PHASES; p++) begin : bank
    register_bank u_accumulator (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (accumulator_write[p]),
      .data    (result),
      .value   (accumulator[p])
    );

    register_bank u_shadow (
      .clk     (clk),
      .scan_en (scan_en),
      .write   (shadow_write[p]),
      .data    (result),
      .value   (shadow[p])
    );
  end

  always_comb begin
    accumulator_read = '0;
    for (int p = 0; p < PHASES; p++) begin
      accumulator_read = accumulator_read | (accumulator[p] & {FP32_WIDTH{read_select[p]}});
    end
  end

endmodule
