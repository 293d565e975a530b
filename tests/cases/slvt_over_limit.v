// Four of ten cells are SLVT, above the limit of 35 %.
module slvt_over_limit(input a, b, clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_R u4 (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u6 (.A(n5), .B(b), .Y(n6));
  INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_SL u8 (.CLK(clk), .D(n7), .QN(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(y));
  TAPCELL_ASAP7_75t_R u10 ();
  TAPCELL_ASAP7_75t_R u11 ();
  INVx1_ASAP7_75t_L u12 (.A(b), .Y());
endmodule
