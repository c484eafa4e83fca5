// -----------------------------------------------------------------------------
// port_synchronizer.sv
// Reset synchronizer ending on the configuration clock
// -----------------------------------------------------------------------------

module port_synchronizer (
  input  logic clk,
  input  logic cfg_clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The first stage may go metastable and has no load but the second. The
  // second stage is on cfg_clk, so its output changes only at cfg_clk edges.
  (* async_reg = "true" *) logic first_stage;
  (* async_reg = "true" *) logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
  end

  always_ff @(posedge cfg_clk) begin
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
