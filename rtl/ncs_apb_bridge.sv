// APB slave in the APB clock domain with a request and acknowledge handshake into the core domain.
module ncs_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        core_reset_flag,
  output logic        core_reset_flag_ack
);
  // STUB: replaced by the unit's implementation
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign bridge_req = 1'b0;
  assign bridge_write = 1'b0;
  assign bridge_addr = '0;
  assign bridge_wdata = '0;
  assign core_reset_flag_ack = 1'b0;
endmodule
