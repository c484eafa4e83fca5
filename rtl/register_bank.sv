// -----------------------------------------------------------------------------
// register_bank.sv
// Clock-gated 32-bit accumulator or shadow bank
// -----------------------------------------------------------------------------

module register_bank
  import wgrad_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [FP32_WIDTH-1:0] data,
  output logic [FP32_WIDTH-1:0] value
);

  logic bank_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    value <= data;
  end

endmodule
