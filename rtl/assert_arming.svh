// -----------------------------------------------------------------------------
// assert_arming.svh
// Arming of a module's assertions after reset
// -----------------------------------------------------------------------------

// Included inside a module, after `ARMING_RESET has been defined as the
// module's active-low reset on clk. The checks arm once the reset has been
// asserted for four edges in a row, so that neither a random power-up state
// nor the first edges of the reset synchronizers, which can still pass a
// stray high, are judged.
logic [2:0] reset_edges;
logic       checks_armed;

initial reset_edges = '0;
initial checks_armed = 1'b0;

always @(posedge clk) begin
  if (`ARMING_RESET !== 1'b0) begin
    reset_edges <= '0;
  end else if (reset_edges != 3'd4) begin
    reset_edges <= reset_edges + 3'd1;
  end
  if (reset_edges == 3'd4) begin
    checks_armed <= 1'b1;
  end
end

`undef ARMING_RESET
