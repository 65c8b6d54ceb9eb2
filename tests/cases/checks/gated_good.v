module ncs_top (clk, pclk, scan_en, enable, data, result);
  input clk;
  input pclk;
  input scan_en;
  input [3:0] enable;
  input data;
  output [9:0] result;
  wire clk_root;
  wire sss_gclk;
  wire lane_gclk;
  wire fft_gclk;
  wire fft_gclk_bar;
  wire fft_gclk_leaf;
  wire apb_gclk;
  wire [9:0] state;
  wire mixed;

  // CORE
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  ICGx4_ASAP7_75t_L \u_sss.u_gate.u_icg  (.CLK(clk_root), .ENA(enable[0]), .SE(scan_en), .GCLK(sss_gclk));
  ICGx4_ASAP7_75t_L \u_sss.g_group[0].u_gate.u_icg  (.CLK(sss_gclk), .ENA(enable[1]), .SE(scan_en), .GCLK(lane_gclk));
  DFFHQNx1_ASAP7_75t_R \u_sss.g_group[0].u_lane.sum[0]$_DFF_P_  (.CLK(lane_gclk), .D(data), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_sss.g_group[0].u_lane.sum[1]$_DFF_P_  (.CLK(lane_gclk), .D(state[0]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_SL \u_sss.pass[0]$_DFF_P_  (.CLK(sss_gclk), .D(state[1]), .QN(state[2]));
  ICGx4_ASAP7_75t_L \u_fft.u_gate.u_icg  (.CLK(clk_root), .ENA(enable[2]), .SE(scan_en), .GCLK(fft_gclk));
  INVx2_ASAP7_75t_R fft_clock_inv (.A(fft_gclk), .Y(fft_gclk_bar));
  CKINVDCx5p33_ASAP7_75t_R fft_clock_leaf (.A(fft_gclk_bar), .Y(fft_gclk_leaf));
  XOR2xp5_ASAP7_75t_SL fft_mix (.A(state[2]), .B(state[6]), .Y(mixed));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[0]$_DFF_P_  (.CLK(fft_gclk_leaf), .D(mixed), .QN(state[3]));
  DFFHQNx2_ASAP7_75t_L \u_fft.word[1]$_DFF_P_  (.CLK(fft_gclk_leaf), .D(state[3]), .QN(state[4]));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[2]$_DFF_P_  (.CLK(fft_gclk_leaf), .D(state[4]), .QN(state[5]));
  DFFHQNx1_ASAP7_75t_R \u_fft.word[3]$_DFF_P_  (.CLK(fft_gclk_leaf), .D(state[5]), .QN(state[6]));
  DFFHQNx1_ASAP7_75t_R \u_core_reset.stage1$_DFF_P_  (.CLK(clk_root), .D(data), .QN(state[7]));

  // APB
  ICGx4_ASAP7_75t_L \u_apb.u_gate.u_icg  (.CLK(pclk), .ENA(enable[3]), .SE(scan_en), .GCLK(apb_gclk));
  DFFHQNx1_ASAP7_75t_R \u_apb.ready$_DFF_P_  (.CLK(apb_gclk), .D(state[7]), .QN(state[8]));
  DFFHQNx1_ASAP7_75t_R \u_apb.error$_DFF_P_  (.CLK(apb_gclk), .D(state[8]), .QN(state[9]));
  assign result = state;
endmodule
