// Candidate scheduler: contexts, job sequencing and reports.
module ncs_sched (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_word,
  input  logic [31:0] cfg_search,
  input  logic [31:0] cfg_detect,
  input  logic [31:0] cfg_measure,
  output logic [31:0] status,
  output logic [7:0]  events,
  input  logic        ctx_req,
  input  logic        ctx_write,
  input  logic [8:0]  ctx_addr,
  input  logic [31:0] ctx_wdata,
  output logic        ctx_ack,
  output logic [31:0] ctx_rdata,
  input  logic [23:0] sample_time,
  output logic        cap_arm,
  output logic [23:0] cap_start_time,
  input  logic        cap_busy,
  input  logic        cap_done,
  output logic        search_start,
  output logic [2:0]  search_log2n,
  output logic [4:0]  search_shift,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic [23:0] search_base,
  output logic [3:0]  peak_index,
  input  logic        peak_valid,
  input  logic [10:0] peak_position,
  input  logic [1:0]  peak_lag,
  input  logic [12:0] peak_metric,
  output logic        fft_start,
  output logic [1:0]  fft_kind,
  output logic [11:0] fft_offset,
  output logic [1:0]  fft_root,
  output logic        fft_xbuf,
  input  logic        fft_busy,
  input  logic        fft_done,
  output logic        sss_start,
  output logic        sss_xbuf,
  output logic        sss_first,
  output logic        sss_last,
  output logic        sss_swap,
  input  logic        sss_busy,
  input  logic        sss_done,
  input  logic [9:0]  sss_best_h,
  input  logic [31:0] sss_best_metric,
  input  logic [31:0] sss_second_metric,
  output logic        crs_start,
  output logic [8:0]  crs_nid,
  output logic        crs_symbol,
  output logic [4:0]  crs_ns,
  output logic [3:0]  crs_l,
  output logic        crs_finish,
  input  logic        crs_busy,
  input  logic        crs_done,
  input  logic [23:0] crs_rsrp,
  input  logic [23:0] crs_rssi,
  input  logic [15:0] crs_rsrq,
  output logic        report_push,
  output logic [63:0] report_word,
  input  logic        report_full
);
  // STUB: replaced by the unit's implementation
  assign status = '0;
  assign events = '0;
  assign ctx_ack = 1'b0;
  assign ctx_rdata = '0;
  assign cap_arm = 1'b0;
  assign cap_start_time = '0;
  assign search_start = 1'b0;
  assign search_log2n = '0;
  assign search_shift = '0;
  assign peak_index = '0;
  assign fft_start = 1'b0;
  assign fft_kind = '0;
  assign fft_offset = '0;
  assign fft_root = '0;
  assign fft_xbuf = 1'b0;
  assign sss_start = 1'b0;
  assign sss_xbuf = 1'b0;
  assign sss_first = 1'b0;
  assign sss_last = 1'b0;
  assign sss_swap = 1'b0;
  assign crs_start = 1'b0;
  assign crs_nid = '0;
  assign crs_symbol = 1'b0;
  assign crs_ns = '0;
  assign crs_l = '0;
  assign crs_finish = 1'b0;
  assign report_push = 1'b0;
  assign report_word = '0;
  logic [255:0] context_rdata;
  ncs_sram_64x256 u_context (.clk(clk), .read(1'b0), .write(1'b0), .addr('0), .wdata('0), .rdata(context_rdata));
endmodule
