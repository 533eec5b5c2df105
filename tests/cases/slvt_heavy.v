// SLVT-heavy netlist

// Four of its ten cells are SLVT (40%), so the SLVT share check must fail on it.
module slvt_heavy (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire q;
  wire n8;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(b), .B(c), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_inverter (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_L u_or (.A(n5), .B(c), .Y(n6));
  BUFx2_ASAP7_75t_R u_buffer (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n7), .QN(q));
  INVx2_ASAP7_75t_R u_output (.A(q), .Y(n8));
  TAPCELL_ASAP7_75t_R u_tap ();
  BUFx4_ASAP7_75t_R u_port (.A(n8), .Y(y));
endmodule
