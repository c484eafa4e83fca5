// -----------------------------------------------------------------------------
// wgrad_top.v
// A gated register, one block and an output register
// -----------------------------------------------------------------------------

module wgrad_top (clk, test_mode, scan_en, enable, data_in, data_out);
  input  clk;
  input  test_mode;
  input  scan_en;
  input  enable;
  input  data_in;
  output data_out;

  wire gated_clk, entry_q, tile_q;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L entry (.CLK(gated_clk), .D(data_in), .SI(data_in), .SE(scan_en), .QN(entry_q));

  wgrad_tile \gen_tile[0].u_tile (.clk(clk), .scan_en(scan_en), .data_in(entry_q), .data_out(tile_q));

  SDFHx1_ASAP7_75t_L leave (.CLK(clk), .D(tile_q), .SI(tile_q), .SE(scan_en), .QN(data_out));
endmodule
