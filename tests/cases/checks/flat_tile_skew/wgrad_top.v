// -----------------------------------------------------------------------------
// wgrad_top.v
// Two blocks, the second behind three clock buffers
// -----------------------------------------------------------------------------

module wgrad_top (clk, data_in, data_out);
  input  clk;
  input  data_in;
  output data_out;

  wire entry_q, tile0_q, tile1_d, tile1_q;
  wire late_clk_1, late_clk_2, late_clk_3;
  wire delay_1, delay_2, delay_3;

  DFFHQNx1_ASAP7_75t_L entry (.CLK(clk), .D(data_in), .QN(entry_q));

  wgrad_tile \gen_tile[0].u_tile (.clk(clk), .data_in(entry_q), .data_out(tile0_q));

  BUFx2_ASAP7_75t_L clock_1 (.A(clk), .Y(late_clk_1));
  BUFx2_ASAP7_75t_L clock_2 (.A(late_clk_1), .Y(late_clk_2));
  BUFx2_ASAP7_75t_L clock_3 (.A(late_clk_2), .Y(late_clk_3));

  BUFx2_ASAP7_75t_L hold_1 (.A(tile0_q), .Y(delay_1));
  BUFx2_ASAP7_75t_L hold_2 (.A(delay_1), .Y(delay_2));
  BUFx2_ASAP7_75t_L hold_3 (.A(delay_2), .Y(tile1_d));

  wgrad_tile \gen_tile[1].u_tile (.clk(late_clk_3), .data_in(tile1_d), .data_out(tile1_q));

  DFFHQNx1_ASAP7_75t_L leave (.CLK(clk), .D(tile1_q), .QN(data_out));
endmodule
