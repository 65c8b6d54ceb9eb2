// Capture writer with carrier-offset derotation and the capture ring.
module ncs_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fe_valid,
  input  logic [31:0]  fe_data,
  input  logic         fe_subframe,
  input  logic [15:0]  cfo_step,
  input  logic         cap_arm,
  input  logic [23:0]  cap_start_time,
  output logic         cap_busy,
  output logic         cap_done,
  output logic [23:0]  sample_time,
  output logic         rot_valid,
  output logic [15:0]  rot_i,
  output logic [15:0]  rot_q,
  output logic         rot_subframe,
  output logic [23:0]  rot_time,
  input  logic         ring_rd,
  input  logic [9:0]   ring_rd_addr,
  output logic [127:0] ring_rd_data
);
  // STUB: replaced by the unit's implementation
  assign cap_busy = 1'b0;
  assign cap_done = 1'b0;
  assign sample_time = '0;
  assign rot_valid = 1'b0;
  assign rot_i = '0;
  assign rot_q = '0;
  assign rot_subframe = 1'b0;
  assign rot_time = '0;
  assign ring_rd_data = '0;
  for (genvar bank = 0; bank < 4; bank++) begin : g_ring
    logic [127:0] rdata;
    ncs_sram_256x128 u_ring (.clk(clk), .read(1'b0), .write(1'b0), .addr('0), .wdata('0), .rdata(rdata));
  end
endmodule
