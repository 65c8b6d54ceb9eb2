// Register file in the core clock domain.
module ncs_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        bridge_error,
  output logic [31:0] bridge_rdata,
  output logic        core_reset_flag,
  input  logic        core_reset_flag_ack,
  output logic [15:0] cfg_cfo_step,
  output logic        cmd_valid,
  output logic [31:0] cmd_word,
  output logic [31:0] cfg_search,
  output logic [31:0] cfg_detect,
  output logic [31:0] cfg_measure,
  input  logic [31:0] sched_status,
  input  logic [7:0]  sched_events,
  input  logic [3:0]  report_level,
  output logic        ctx_req,
  output logic        ctx_write,
  output logic [8:0]  ctx_addr,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_ack,
  input  logic [31:0] ctx_rdata,
  output logic        irq
);
  // STUB: replaced by the unit's implementation
  assign bridge_ack = 1'b0;
  assign bridge_error = 1'b0;
  assign bridge_rdata = '0;
  assign core_reset_flag = 1'b0;
  assign cfg_cfo_step = '0;
  assign cmd_valid = 1'b0;
  assign cmd_word = '0;
  assign cfg_search = '0;
  assign cfg_detect = '0;
  assign cfg_measure = '0;
  assign ctx_req = 1'b0;
  assign ctx_write = 1'b0;
  assign ctx_addr = '0;
  assign ctx_wdata = '0;
  assign irq = 1'b0;
endmodule
