// Memory-based 128-point FFT of PSS, SSS and CRS symbols.
module ncs_fft (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fft_start,
  input  logic [1:0]   fft_kind,
  input  logic [11:0]  fft_offset,
  input  logic [1:0]   fft_root,
  input  logic         fft_xbuf,
  output logic         fft_busy,
  output logic         fft_done,
  output logic         ring_rd,
  output logic [9:0]   ring_rd_addr,
  input  logic [127:0] ring_rd_data,
  input  logic         sss_active,
  output logic         lane_slot,
  input  logic         lane_rd,
  input  logic [4:0]   lane_rd_addr,
  output logic [63:0]  lane_rd_data,
  output logic         crs_valid,
  output logic [6:0]   crs_index,
  output logic [15:0]  crs_i,
  output logic [15:0]  crs_q,
  output logic         crs_last
);
  // STUB: replaced by the unit's implementation
  assign fft_busy = 1'b0;
  assign fft_done = 1'b0;
  assign ring_rd = 1'b0;
  assign ring_rd_addr = '0;
  assign lane_slot = 1'b0;
  assign lane_rd_data = '0;
  assign crs_valid = 1'b0;
  assign crs_index = '0;
  assign crs_i = '0;
  assign crs_q = '0;
  assign crs_last = 1'b0;
  logic [63:0] work_rdata;
  ncs_sram_128x64 u_work (.clk(clk), .read(1'b0), .write(1'b0), .addr('0), .wdata('0), .rdata(work_rdata));
endmodule
