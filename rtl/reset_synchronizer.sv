// -----------------------------------------------------------------------------
// reset_synchronizer.sv
// Two-stage reset synchronizer on clk
// -----------------------------------------------------------------------------

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The first stage may go metastable and has no load but the second.
  (* async_reg = "true" *) logic first_stage;
  (* async_reg = "true" *) logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
