// -----------------------------------------------------------------------------
// wgrad_tile.sv
// MAC tile owning one row of the block
// -----------------------------------------------------------------------------

module wgrad_tile
  import wgrad_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]              scan_out,

  input  logic                                grad_in_valid,
  input  logic [PHASE_WIDTH-1:0]              grad_in_phase,
  input  logic                                grad_in_first,
  input  logic                                grad_in_last,
  input  logic [GRAD_WIDTH-1:0]               grad_in_data,
  input  logic                                act_in_load,
  input  logic [ACT_WIDTH-1:0]                act_in_data,
  input  logic [DRAIN_WIDTH-FP32_WIDTH-1:0]   drain_in_data,

  output logic                                grad_out_valid,
  output logic [PHASE_WIDTH-1:0]              grad_out_phase,
  output logic                                grad_out_first,
  output logic                                grad_out_last,
  output logic [GRAD_WIDTH-1:0]               grad_out_data,
  output logic                                act_out_load,
  output logic [ACT_WIDTH-1:0]                act_out_data,
  output logic                                drain_out_valid,
  output logic [DRAIN_WIDTH-1:0]              drain_out_data
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // West input register
  // ---------------------------------------------------------------------------

  logic                   input_valid;
  logic [PHASE_WIDTH-1:0] input_phase;
  logic                   input_first;
  logic                   input_last;
  logic [GRAD_WIDTH-1:0]  input_gradient;
  logic                   input_load;
  logic [ACT_WIDTH-1:0]   input_activation;
  logic                   activation_clk;

  // The valid bits take rst_n directly so that a phase in the first cycle
  // after reset is kept. Later stages use registered reset copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_load  <= 1'b0;
    end else begin
      input_valid <= grad_in_valid;
      input_load  <= act_in_load;
    end
  end

  always_ff @(posedge clk) begin
    input_phase    <= grad_in_phase;
    input_first    <= grad_in_first;
    input_last     <= grad_in_last;
    input_gradient <= grad_in_data;
  end

  // The activation word loads through a clock gate on act_in_load, which
  // holds it for phases 1 to 3 and keeps the load off 128 enable pins.
  clock_gate u_activation_gate (
    .clk         (clk),
    .enable      (act_in_load),
    .test_enable (scan_en),
    .gated_clk   (activation_clk)
  );

  always_ff @(posedge activation_clk) begin
    input_activation <= act_in_data;
  end

  // ---------------------------------------------------------------------------
  // East outputs
  // ---------------------------------------------------------------------------

  assign grad_out_valid = input_valid;
  assign grad_out_phase = input_phase;
  assign grad_out_first = input_first;
  assign grad_out_last  = input_last;
  assign grad_out_data  = input_gradient;
  assign act_out_load   = input_load;
  assign act_out_data   = {input_activation[BF16_WIDTH-1:0], input_activation[ACT_WIDTH-1:BF16_WIDTH]};

  // ---------------------------------------------------------------------------
  // PE columns
  // ---------------------------------------------------------------------------

  logic [PHASES-1:0][COLUMNS-1:0][FP32_WIDTH-1:0] shadow;

  for (genvar j = 0; j < COLUMNS; j++) begin : column
    logic [PHASES-1:0][FP32_WIDTH-1:0] column_shadow;

    pe_column u_pe (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .valid      (input_valid),
      .phase      (input_phase),
      .first      (input_first),
      .last       (input_last),
      .activation (input_activation[BF16_WIDTH-1:0]),
      .gradient   (input_gradient[BF16_WIDTH*j +: BF16_WIDTH]),
      .shadow     (column_shadow)
    );

    for (genvar p = 0; p < PHASES; p++) begin : slot
      assign shadow[p][j] = column_shadow[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  logic drain_start;

  assign drain_start = input_valid && input_last && input_phase == '0;

  tile_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (drain_start),
    .shadow          (shadow),
    .drain_in_data   (drain_in_data),
    .drain_out_valid (drain_out_valid),
    .drain_out_data  (drain_out_data)
  );

endmodule
