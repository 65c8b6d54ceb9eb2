// Neighbor-cell search and measurement engine.
module ncs_top #(
  parameter int LANES = 24
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // FRONT END
  input  logic        fe_valid,
  input  logic [31:0] fe_data,          // I in 31:16, Q in 15:0
  input  logic        fe_subframe,

  // REPORT STREAM
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        irq,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_reset;
  logic apb_reset;

  ncs_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n_port (rst_n),
    .reset        (core_reset)
  );

  ncs_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n_port (presetn),
    .reset        (apb_reset)
  );

  // Chains are stitched in the layout. Until then the outputs are tied low.
  assign scan_out = '0;

  // CONFIGURATION FROM REGISTERS
  logic [15:0] cfg_cfo_step;

  // CAPTURE TO PSS
  logic        rot_valid;
  logic [15:0] rot_i;
  logic [15:0] rot_q;
  logic        rot_subframe;
  logic [23:0] rot_time;
  logic [23:0] sample_time;

  // CAPTURE CONTROL
  logic        cap_arm;
  logic [23:0] cap_start_time;
  logic        cap_busy;
  logic        cap_done;

  // CAPTURE RING READ PORT
  logic         ring_rd;
  logic [9:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;

  // PSS SEARCH
  logic        search_start;
  logic [2:0]  search_log2n;
  logic [4:0]  search_shift;
  logic        search_busy;
  logic        search_done;
  logic [23:0] search_base;
  logic [3:0]  peak_index;
  logic        peak_valid;
  logic [10:0] peak_position;
  logic [1:0]  peak_lag;
  logic [12:0] peak_metric;

  // FFT JOBS
  logic        fft_start;
  logic [1:0]  fft_kind;
  logic [11:0] fft_offset;
  logic [1:0]  fft_root;
  logic        fft_xbuf;
  logic        fft_busy;
  logic        fft_done;

  // FFT MEMORY LANE PORT
  logic        lane_slot;
  logic        lane_rd;
  logic [4:0]  lane_rd_addr;
  logic [63:0] lane_rd_data;

  // CRS SUBCARRIER STREAM
  logic        crs_valid;
  logic [6:0]  crs_index;
  logic [15:0] crs_i;
  logic [15:0] crs_q;
  logic        crs_last;

  // SSS JOBS
  logic        sss_start;
  logic        sss_xbuf;
  logic        sss_first;
  logic        sss_last;
  logic        sss_swap;
  logic        sss_busy;
  logic        sss_done;
  logic [9:0]  sss_best_h;
  logic [31:0] sss_best_metric;
  logic [31:0] sss_second_metric;

  // CRS MEASUREMENT
  logic        crs_start;
  logic [8:0]  crs_nid;
  logic        crs_symbol;
  logic [4:0]  crs_ns;
  logic [3:0]  crs_l;
  logic        crs_finish;
  logic        crs_busy;
  logic        crs_done;
  logic [23:0] crs_rsrp;
  logic [23:0] crs_rssi;
  logic [15:0] crs_rsrq;

  // REPORTS
  logic        report_push;
  logic [63:0] report_word;
  logic        report_full;
  logic [3:0]  report_level;

  // APB HANDSHAKE ACROSS DOMAINS
  logic        bridge_req;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        core_reset_flag;
  logic        core_reset_flag_ack;
  logic        apb_reset_flag;
  logic        apb_reset_flag_ack;

  // REGISTERS TO SCHEDULER
  logic        cmd_valid;
  logic [31:0] cmd_word;
  logic [31:0] cfg_search;
  logic [31:0] cfg_detect;
  logic [31:0] cfg_measure;
  logic [31:0] sched_status;
  logic [7:0]  sched_events;
  logic        ctx_req;
  logic        ctx_write;
  logic [8:0]  ctx_addr;
  logic [31:0] ctx_wdata;
  logic        ctx_ack;
  logic [31:0] ctx_rdata;

  // UNITS
  ncs_capture u_capture (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .fe_subframe    (fe_subframe),
    .cfo_step       (cfg_cfo_step),
    .cap_arm        (cap_arm),
    .cap_start_time (cap_start_time),
    .cap_busy       (cap_busy),
    .cap_done       (cap_done),
    .sample_time    (sample_time),
    .rot_valid      (rot_valid),
    .rot_i          (rot_i),
    .rot_q          (rot_q),
    .rot_subframe   (rot_subframe),
    .rot_time       (rot_time),
    .rot_request    (search_start | search_busy),
    .ring_rd        (ring_rd),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_data   (ring_rd_data)
  );

  ncs_pss u_pss (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .rot_valid     (rot_valid),
    .rot_i         (rot_i),
    .rot_q         (rot_q),
    .rot_subframe  (rot_subframe),
    .rot_time      (rot_time),
    .search_start  (search_start),
    .search_log2n  (search_log2n),
    .search_shift  (search_shift),
    .search_busy   (search_busy),
    .search_done   (search_done),
    .search_base   (search_base),
    .peak_index    (peak_index),
    .peak_valid    (peak_valid),
    .peak_position (peak_position),
    .peak_lag      (peak_lag),
    .peak_metric   (peak_metric)
  );

  ncs_fft u_fft (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .fft_start    (fft_start),
    .fft_kind     (fft_kind),
    .fft_offset   (fft_offset),
    .fft_root     (fft_root),
    .fft_xbuf     (fft_xbuf),
    .fft_busy     (fft_busy),
    .fft_done     (fft_done),
    .ring_rd      (ring_rd),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .sss_active   (sss_busy),
    .lane_slot    (lane_slot),
    .lane_rd      (lane_rd),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .crs_valid    (crs_valid),
    .crs_index    (crs_index),
    .crs_i        (crs_i),
    .crs_q        (crs_q),
    .crs_last     (crs_last)
  );

  ncs_sss #(
    .LANES (LANES)
  ) u_sss (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .sss_start     (sss_start),
    .sss_xbuf      (sss_xbuf),
    .sss_first     (sss_first),
    .sss_last      (sss_last),
    .sss_swap      (sss_swap),
    .sss_busy      (sss_busy),
    .sss_done      (sss_done),
    .best_h        (sss_best_h),
    .best_metric   (sss_best_metric),
    .second_metric (sss_second_metric),
    .lane_slot     (lane_slot),
    .lane_rd       (lane_rd),
    .lane_rd_addr  (lane_rd_addr),
    .lane_rd_data  (lane_rd_data)
  );

  ncs_crs u_crs (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .crs_start  (crs_start),
    .crs_nid    (crs_nid),
    .crs_symbol (crs_symbol),
    .crs_ns     (crs_ns),
    .crs_l      (crs_l),
    .crs_finish (crs_finish),
    .crs_busy   (crs_busy),
    .crs_done   (crs_done),
    .crs_valid  (crs_valid),
    .crs_index  (crs_index),
    .crs_i      (crs_i),
    .crs_q      (crs_q),
    .crs_last   (crs_last),
    .rsrp       (crs_rsrp),
    .rssi       (crs_rssi),
    .rsrq       (crs_rsrq)
  );

  ncs_sched u_sched (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_word          (cmd_word),
    .cfg_search        (cfg_search),
    .cfg_detect        (cfg_detect),
    .cfg_measure       (cfg_measure),
    .status            (sched_status),
    .events            (sched_events),
    .ctx_req           (ctx_req),
    .ctx_write         (ctx_write),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_ack           (ctx_ack),
    .ctx_rdata         (ctx_rdata),
    .sample_time       (sample_time),
    .cap_arm           (cap_arm),
    .cap_start_time    (cap_start_time),
    .cap_busy          (cap_busy),
    .cap_done          (cap_done),
    .search_start      (search_start),
    .search_log2n      (search_log2n),
    .search_shift      (search_shift),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .search_base       (search_base),
    .peak_index        (peak_index),
    .peak_valid        (peak_valid),
    .peak_position     (peak_position),
    .peak_lag          (peak_lag),
    .peak_metric       (peak_metric),
    .fft_start         (fft_start),
    .fft_kind          (fft_kind),
    .fft_offset        (fft_offset),
    .fft_root          (fft_root),
    .fft_xbuf          (fft_xbuf),
    .fft_busy          (fft_busy),
    .fft_done          (fft_done),
    .sss_start         (sss_start),
    .sss_xbuf          (sss_xbuf),
    .sss_first         (sss_first),
    .sss_last          (sss_last),
    .sss_swap          (sss_swap),
    .sss_busy          (sss_busy),
    .sss_done          (sss_done),
    .sss_best_h        (sss_best_h),
    .sss_best_metric   (sss_best_metric),
    .sss_second_metric (sss_second_metric),
    .crs_start         (crs_start),
    .crs_nid           (crs_nid),
    .crs_symbol        (crs_symbol),
    .crs_ns            (crs_ns),
    .crs_l             (crs_l),
    .crs_finish        (crs_finish),
    .crs_busy          (crs_busy),
    .crs_done          (crs_done),
    .crs_rsrp          (crs_rsrp),
    .crs_rssi          (crs_rssi),
    .crs_rsrq          (crs_rsrq),
    .report_push       (report_push),
    .report_word       (report_word),
    .report_full       (report_full)
  );

  ncs_report_fifo u_report (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (report_push),
    .push_data (report_word),
    .full      (report_full),
    .level     (report_level),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  ncs_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_error        (bridge_error),
    .bridge_rdata        (bridge_rdata),
    .core_reset_flag     (core_reset_flag),
    .core_reset_flag_ack (core_reset_flag_ack),
    .apb_reset_flag      (apb_reset_flag),
    .apb_reset_flag_ack  (apb_reset_flag_ack),
    .cfg_cfo_step        (cfg_cfo_step),
    .cmd_valid           (cmd_valid),
    .cmd_word            (cmd_word),
    .cfg_search          (cfg_search),
    .cfg_detect          (cfg_detect),
    .cfg_measure         (cfg_measure),
    .sched_status        (sched_status),
    .sched_events        (sched_events),
    .report_level        (report_level),
    .ctx_req             (ctx_req),
    .ctx_write           (ctx_write),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack),
    .ctx_rdata           (ctx_rdata),
    .irq                 (irq)
  );

  ncs_apb_bridge u_apb (
    .pclk                (pclk),
    .reset               (apb_reset),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_error        (bridge_error),
    .bridge_rdata        (bridge_rdata),
    .core_reset_flag     (core_reset_flag),
    .core_reset_flag_ack (core_reset_flag_ack),
    .apb_reset_flag      (apb_reset_flag),
    .apb_reset_flag_ack  (apb_reset_flag_ack)
  );

endmodule
