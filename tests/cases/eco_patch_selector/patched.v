// ------------------------------------------------------------------------------
// patched.v
// The same register with a new register read at address bit 2, restructured
// ------------------------------------------------------------------------------

module small (clk, a, r, e, q);
  input clk;
  input [7:0] a;
  input [3:0] r;
  input e;
  output q;
  wire zero, u0, u1, third, u2, u3, d, count_n;
  NOR3x1_ASAP7_75t_L _11_ (.A(a[3]), .B(a[4]), .C(a[5]), .Y(zero));
  AO22x1_ASAP7_75t_L _12_ (.A1(a[0]), .A2(r[0]), .B1(a[1]), .B2(r[1]), .Y(u0));
  AO22x1_ASAP7_75t_L _13_ (.A1(a[6]), .A2(r[2]), .B1(a[7]), .B2(r[3]), .Y(u1));
  NOR2x1_ASAP7_75t_L _14_ (.A(count_n), .B(a[0]), .Y(third));
  AO21x1_ASAP7_75t_L _15_ (.A1(third), .A2(a[2]), .B(u0), .Y(u2));
  OR2x2_ASAP7_75t_L _16_ (.A(u2), .B(u1), .Y(u3));
  AND2x2_ASAP7_75t_L _17_ (.A(u3), .B(zero), .Y(d));
  DFFHQNx1_ASAP7_75t_L \data$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_L \count$_DFF_P_  (.CLK(clk), .D(e), .QN(count_n));
endmodule
