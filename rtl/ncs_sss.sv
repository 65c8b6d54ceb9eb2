// SSS correlator: hypothesis generator, lane array, metric sums and running maximum.
module ncs_sss #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sss_start,
  input  logic        sss_xbuf,
  input  logic        sss_first,
  input  logic        sss_last,
  input  logic        sss_swap,
  output logic        sss_busy,
  output logic        sss_done,
  output logic [9:0]  best_h,
  output logic [31:0] best_metric,
  output logic [31:0] second_metric,
  input  logic        lane_slot,
  output logic        lane_rd,
  output logic [4:0]  lane_rd_addr,
  input  logic [63:0] lane_rd_data
);
  // STUB: replaced by the unit's implementation
  assign sss_busy = 1'b0;
  assign sss_done = 1'b0;
  assign best_h = '0;
  assign best_metric = '0;
  assign second_metric = '0;
  assign lane_rd = 1'b0;
  assign lane_rd_addr = '0;
  for (genvar bank = 0; bank < 4; bank++) begin : g_metric
    logic [31:0] rdata;
    ncs_sram_256x32 u_metric (.clk(clk), .read(1'b0), .write(1'b0), .addr('0), .wdata('0), .rdata(rdata));
  end
endmodule
