// -----------------------------------------------------------------------------
// wgrad_tile.v
// One-register block for the flat timing case
// -----------------------------------------------------------------------------

module wgrad_tile (clk, data_in, data_out);
  input  clk;
  input  data_in;
  output data_out;

  DFFHQNx1_ASAP7_75t_L stage (.CLK(clk), .D(data_in), .QN(data_out));
endmodule
