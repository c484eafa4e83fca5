// -----------------------------------------------------------------------------
// tile_drain.sv
// Shadow readout and drain lane register
// -----------------------------------------------------------------------------

module tile_drain
  import wgrad_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        start,
  input  logic [BLOCK_COLUMNS-1:0][FP32_WIDTH-1:0]    shadow,
  input  logic [DRAIN_WIDTH-FP32_WIDTH-1:0]           drain_in_data,
  output logic                                        drain_out_valid,
  output logic [DRAIN_WIDTH-1:0]                      drain_out_data
);

  // start comes from the tile input register at T0, and the shadow of
  // phase 0 is written at T0+7
  localparam int START_DELAY = 6;

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------

  logic reset_start_n;
  logic reset_walk_n;
  logic reset_select_n;

  always_ff @(posedge clk) begin
    reset_start_n  <= rst_n;
    reset_walk_n   <= rst_n;
    reset_select_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Column sequence
  // ---------------------------------------------------------------------------

  // walk and select hold the same one-hot column. select drives only the
  // readout gates, 32 of them per bit, and walk drives the sequence.
  logic [START_DELAY-1:0]   start_delay;
  logic [BLOCK_COLUMNS-1:0] walk;
  logic [BLOCK_COLUMNS-1:0] select;

  always_ff @(posedge clk) begin
    if (!reset_start_n) begin
      start_delay     <= '0;
      drain_out_valid <= 1'b0;
    end else begin
      start_delay     <= {start_delay[START_DELAY-2:0], start};
      drain_out_valid <= walk != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_walk_n) begin
      walk <= '0;
    end else begin
      walk <= {walk[BLOCK_COLUMNS-2:0], start_delay[START_DELAY-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_select_n) begin
      select <= '0;
    end else begin
      select <= {walk[BLOCK_COLUMNS-2:0], start_delay[START_DELAY-1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Drain register
  // ---------------------------------------------------------------------------

  logic [FP32_WIDTH-1:0] own_value;

  always_comb begin
    own_value = '0;
    for (int n = 0; n < BLOCK_COLUMNS; n++) begin
      own_value = own_value | (shadow[n] & {FP32_WIDTH{select[n]}});
    end
  end

  always_ff @(posedge clk) begin
    drain_out_data <= {drain_in_data, own_value};
  end

  `define ARMING_RESET reset_walk_n
  `include "assert_arming.svh"

  // The top issues two last tokens at least 32 cycles apart, so a new drain
  // never starts before the previous one has read its last column.
  drain_spacing : assert property (@(posedge clk) disable iff (!checks_armed || reset_walk_n !== 1'b1) start_delay[START_DELAY-1] |-> walk[BLOCK_COLUMNS-2:0] == '0);

endmodule
