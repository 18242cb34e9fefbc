module cells_offlist (clk, a, b, c, d, e, f, sum, carry, y, q);
  input clk, a, b, c, d, e, f;
  output sum, carry, y, q;
  wire n1, n2;

  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .SN(n1), .CON(n2));
  INVx1_ASAP7_75t_R u_sum (.A(n1), .Y(sum));
  INVx1_ASAP7_75t_R u_carry (.A(n2), .Y(carry));
  AO33x2_ASAP7_75t_L u_andor (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .B3(f), .Y(y));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(y), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
