// Report FIFO of eight 64-bit words on a valid/ready stream.
module ncs_report_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic [3:0]  level,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);
  // STUB: replaced by the unit's implementation
  assign full = 1'b0;
  assign level = '0;
  assign rpt_valid = 1'b0;
  assign rpt_data = '0;
endmodule
