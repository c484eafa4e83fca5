// ------------------------------------------------------------------------------
// release.v
// A register behind a 12-bit address decode
// ------------------------------------------------------------------------------

module small (clk, a, q);
  input clk;
  input [11:0] a;
  output q;
  wire low, middle, high, d;
  AND4x1_ASAP7_75t_L _1_ (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(low));
  AND4x1_ASAP7_75t_L _2_ (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(middle));
  AND4x1_ASAP7_75t_L _3_ (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(high));
  AND3x1_ASAP7_75t_L _4_ (.A(low), .B(middle), .C(high), .Y(d));
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
endmodule
