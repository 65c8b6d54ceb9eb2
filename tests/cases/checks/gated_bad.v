module ncs_top (clk, scan_en, enable, data, result);
  input clk;
  input scan_en;
  input enable;
  input data;
  output [3:0] result;
  wire gclk;
  wire [3:0] state;

  // Two of the four flops take the root clock, so half are gated.
  ICGx4_ASAP7_75t_L \u_fft.u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[0]$_DFF_P_  (.CLK(gclk), .D(data), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[1]$_DFF_P_  (.CLK(gclk), .D(state[0]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \u_fft.count[0]$_DFF_P_  (.CLK(clk), .D(state[1]), .QN(state[2]));
  DFFHQNx1_ASAP7_75t_R \u_fft.count[1]$_DFF_P_  (.CLK(clk), .D(state[2]), .QN(state[3]));
  assign result = state;
endmodule
