module ncs_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  // Two of the five cells are SLVT, 40% against a limit of 35%.
  NAND2xp5_ASAP7_75t_SL nand_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R inv_0 (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL xor_0 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L buf_0 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \out$_DFF_P_  (.CLK(clk), .D(n4), .QN(n5));
  assign y = n5;
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
