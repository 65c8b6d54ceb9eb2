module ncs_top (clk, rst_n, pclk, presetn, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire core_gclk;
  wire apb_clock_bar;
  wire apb_clock;
  wire \u_core.count[0] ;
  wire \u_core.count[1] ;
  wire \u_core.count[2] ;
  wire count_scan;
  wire next_0;
  wire next_1;
  wire next_2;
  wire \u_apb.stage1 ;
  wire \u_apb.stage2 ;

  // CORE CHAIN
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx4_ASAP7_75t_L \u_core.u_gate.u_icg  (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(core_gclk));
  INVx1_ASAP7_75t_R inv_0 (.A(\u_core.count[0] ), .Y(next_0));
  XOR2xp5_ASAP7_75t_SL xor_1 (.A(\u_core.count[0] ), .B(\u_core.count[1] ), .Y(next_1));
  NAND2xp5_ASAP7_75t_R nand_2 (.A(\u_core.count[1] ), .B(rst_n), .Y(next_2));
  SDFHx1_ASAP7_75t_R \u_core.count_reg[0]  (.CLK(core_gclk), .D(next_0), .SE(scan_en), .SI(scan_in[0]), .QN(\u_core.count[0] ));
  SDFHx1_ASAP7_75t_SL \u_core.count_reg[1]  (.CLK(core_gclk), .D(next_1), .SE(scan_en), .SI(\u_core.count[0] ), .QN(\u_core.count[1] ));
  HB1xp67_ASAP7_75t_R hold_0 (.A(\u_core.count[1] ), .Y(count_scan));
  SDFHx2_ASAP7_75t_R \u_core.count_reg[2]  (.CLK(core_gclk), .D(next_2), .SE(scan_en), .SI(count_scan), .QN(\u_core.count[2] ));
  BUFx2_ASAP7_75t_R out_0 (.A(\u_core.count[2] ), .Y(scan_out[0]));

  // APB CHAIN
  INVx2_ASAP7_75t_R clock_inv_0 (.A(pclk), .Y(apb_clock_bar));
  INVx2_ASAP7_75t_R clock_inv_1 (.A(apb_clock_bar), .Y(apb_clock));
  SDFHx1_ASAP7_75t_L \u_apb.stage1$_DFF_P_  (.CLK(apb_clock), .D(presetn), .SE(scan_en), .SI(scan_in[1]), .QN(\u_apb.stage1 ));
  SDFHx1_ASAP7_75t_L \u_apb.stage2$_DFF_P_  (.CLK(apb_clock), .D(\u_apb.stage1 ), .SE(scan_en), .SI(\u_apb.stage1 ), .QN(\u_apb.stage2 ));
  assign scan_out[1] = \u_apb.stage2 ;
endmodule
