module vt_mix_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q_n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R u_and (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \u_reg.q (.CLK(clk), .D(n3), .QN(q_n));
  INVx2_ASAP7_75t_L u_out (.A(q_n), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
