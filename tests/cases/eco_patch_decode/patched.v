// ------------------------------------------------------------------------------
// patched.v
// The same decode, one address bit inverted
// ------------------------------------------------------------------------------

module small (clk, a, q);
  input clk;
  input [11:0] a;
  output q;
  wire a0_n, low, middle, high, d;
  INVx1_ASAP7_75t_L _10_ (.A(a[0]), .Y(a0_n));
  AND4x1_ASAP7_75t_L _11_ (.A(a0_n), .B(a[1]), .C(a[2]), .D(a[3]), .Y(low));
  AND4x1_ASAP7_75t_L _12_ (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(middle));
  AND4x1_ASAP7_75t_L _13_ (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(high));
  AND3x1_ASAP7_75t_L _14_ (.A(low), .B(middle), .C(high), .Y(d));
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
endmodule
