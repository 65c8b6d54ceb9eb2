// PSS correlator with half-frame metric sums and peak finder.
module ncs_pss (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        rot_valid,
  input  logic [15:0] rot_i,
  input  logic [15:0] rot_q,
  input  logic        rot_subframe,
  input  logic [23:0] rot_time,
  input  logic        search_start,
  input  logic [2:0]  search_log2n,
  input  logic [4:0]  search_shift,
  output logic        search_busy,
  output logic        search_done,
  output logic [23:0] search_base,
  input  logic [3:0]  peak_index,
  output logic        peak_valid,
  output logic [10:0] peak_position,
  output logic [1:0]  peak_lag,
  output logic [12:0] peak_metric
);
  // STUB: replaced by the unit's implementation
  assign search_busy = 1'b0;
  assign search_done = 1'b0;
  assign search_base = '0;
  assign peak_valid = 1'b0;
  assign peak_position = '0;
  assign peak_lag = '0;
  assign peak_metric = '0;
  logic [38:0] metric_rdata;
  ncs_sram_2048x39 u_metric (.clk(clk), .read(1'b0), .write(1'b0), .addr('0), .wdata('0), .rdata(metric_rdata));
endmodule
