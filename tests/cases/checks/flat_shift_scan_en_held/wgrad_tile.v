// -----------------------------------------------------------------------------
// wgrad_tile.v
// One scan register for the flat timing cases
// -----------------------------------------------------------------------------

module wgrad_tile (clk, scan_en, data_in, data_out);
  input  clk;
  input  scan_en;
  input  data_in;
  output data_out;

  SDFHx1_ASAP7_75t_L stage (.CLK(clk), .D(data_in), .SI(data_in), .SE(scan_en), .QN(data_out));
endmodule
