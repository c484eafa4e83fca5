// ------------------------------------------------------------------------------
// release.v
// A read register over four sources, address bit 2 reading 0
// ------------------------------------------------------------------------------

module small (clk, a, r, q);
  input clk;
  input [7:0] a;
  input [3:0] r;
  output q;
  wire zero, t0, t1, t2, t3, d;
  NOR3x1_ASAP7_75t_L _1_ (.A(a[3]), .B(a[4]), .C(a[5]), .Y(zero));
  AND3x1_ASAP7_75t_L _2_ (.A(zero), .B(a[0]), .C(r[0]), .Y(t0));
  AND3x1_ASAP7_75t_L _3_ (.A(zero), .B(a[1]), .C(r[1]), .Y(t1));
  AND3x1_ASAP7_75t_L _4_ (.A(zero), .B(a[6]), .C(r[2]), .Y(t2));
  AND3x1_ASAP7_75t_L _5_ (.A(zero), .B(a[7]), .C(r[3]), .Y(t3));
  OR4x1_ASAP7_75t_L _6_ (.A(t0), .B(t1), .C(t2), .D(t3), .Y(d));
  DFFHQNx1_ASAP7_75t_L \data$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
endmodule
