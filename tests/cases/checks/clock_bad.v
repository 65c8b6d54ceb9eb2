module clock_bad (clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  wire clock_near;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_far;
  wire [1:0] state;

  // One flop sits behind a chain of small buffers and a long, heavily loaded wire.
  BUFx2_ASAP7_75t_R near_buf (.A(clk), .Y(clock_near));
  BUFx2_ASAP7_75t_R chain_1 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R chain_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R chain_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R chain_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_R chain_5 (.A(clock_4), .Y(clock_far));
  DFFHQNx1_ASAP7_75t_R near_reg (.CLK(clock_near), .D(d), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R far_reg (.CLK(clock_far), .D(state[0]), .QN(state[1]));
  assign q = state;
endmodule
