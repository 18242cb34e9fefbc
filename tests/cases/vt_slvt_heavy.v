module vt_slvt_heavy (clk, a, b, y, q);
  input clk, a, b;
  output y, q;
  wire n1, n2, n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv1 (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  FILLER_ASAP7_75t_R u_fill0 ();
  FILLER_ASAP7_75t_R u_fill1 ();
  FILLER_ASAP7_75t_R u_fill2 ();
endmodule
