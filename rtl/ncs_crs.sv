// CRS measurement: Gold sequence, descrambling, channel averaging, RSRP, RSSI and RSRQ.
module ncs_crs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        crs_start,
  input  logic [8:0]  crs_nid,
  input  logic        crs_symbol,
  input  logic [4:0]  crs_ns,
  input  logic [3:0]  crs_l,
  input  logic        crs_finish,
  output logic        crs_busy,
  output logic        crs_done,
  input  logic        crs_valid,
  input  logic [6:0]  crs_index,
  input  logic [15:0] crs_i,
  input  logic [15:0] crs_q,
  input  logic        crs_last,
  output logic [23:0] rsrp,
  output logic [23:0] rssi,
  output logic [15:0] rsrq
);
  // STUB: replaced by the unit's implementation
  assign crs_busy = 1'b0;
  assign crs_done = 1'b0;
  assign rsrp = '0;
  assign rssi = '0;
  assign rsrq = '0;
endmodule
