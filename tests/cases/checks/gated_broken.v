module ncs_top (clk, scan_en, enable, data, result);
  input clk;
  input scan_en;
  input enable;
  input data;
  output [1:0] result;
  wire gclk;
  wire [1:0] state;

  // A clock gated by a plain NAND cannot be traced, so the check must stop.
  NAND2xp5_ASAP7_75t_R clock_nand (.A(clk), .B(enable), .Y(gclk));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[0]$_DFF_P_  (.CLK(gclk), .D(data), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[1]$_DFF_P_  (.CLK(gclk), .D(state[0]), .QN(state[1]));
  assign result = state;
endmodule
