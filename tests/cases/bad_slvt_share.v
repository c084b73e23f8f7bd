module bad_slvt_share (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_invert_r (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_buffer_r (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_L u_and (.A(n6), .B(b), .Y(n7));
  BUFx2_ASAP7_75t_L u_buffer_l (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L u_output (.A(n8), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n8), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
  TAPCELL_ASAP7_75t_R u_tap_east ();
  fakeram_32x46 u_macro ();
endmodule
