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

  // CONSTANTS
  localparam logic [2:0] OP_SEARCH  = 3'd1;
  localparam logic [2:0] OP_DETECT  = 3'd2;
  localparam logic [2:0] OP_MEASURE = 3'd3;

  localparam logic [2:0] PORT_READ    = 3'd0;
  localparam logic [2:0] PORT_SEARCH  = 3'd1;
  localparam logic [2:0] PORT_DETECT  = 3'd2;
  localparam logic [2:0] PORT_MEASURE = 3'd3;

  localparam logic [1:0] KIND_PSS = 2'd0;
  localparam logic [1:0] KIND_SSS = 2'd1;
  localparam logic [1:0] KIND_CRS = 2'd2;

  localparam logic [2:0] SELECT_FREE   = 3'd0;
  localparam logic [2:0] SELECT_LEADER = 3'd1;
  localparam logic [2:0] SELECT_SHARE  = 3'd2;
  localparam logic [2:0] SELECT_CELL   = 3'd3;
  localparam logic [2:0] SELECT_REPORT = 3'd4;

  localparam logic [11:0] PSS_OFFSET = 12'd834;
  localparam logic [11:0] PSS_TO_SSS = 12'd137;
  localparam logic [13:0] SHARE_LIMIT = 14'd3575;    // 3712 - 137, last PSS offset that still fits
  localparam logic [23:0] WINDOW_LEAD = 24'd64;
  localparam logic [23:0] WINDOW_STEP = 24'd5888;    // 3840 samples of window and 2048 of gap
  localparam logic [14:0] HALF_FRAME = 15'd9600;

  typedef enum logic [5:0] {
    ST_IDLE,
    ST_CHECK,
    ST_RANGE,
    ST_PUSH,
    ST_DONE,
    ST_SEARCH_START,
    ST_SEARCH_WAIT,
    ST_PEAK_SELECT,
    ST_PEAK_CHECK,
    ST_PEAK_TC,
    ST_PEAK_REFERENCE,
    ST_PEAK_FREE,
    ST_PEAK_WRITE,
    ST_PEAK_NEXT,
    ST_SCAN,
    ST_SCAN_WAIT,
    ST_PICK,
    ST_LEADER_READ,
    ST_LEADER_ALIGN,
    ST_WINDOW_SETUP,
    ST_ARM,
    ST_CAPTURE,
    ST_RUN,
    ST_DETECT_UPDATE,
    ST_MEASURE_UPDATE,
    ST_CELL_WAIT,
    ST_CELL_PICK,
    ST_CELL_READ,
    ST_CELL_ALIGN,
    ST_SHARE_WAIT,
    ST_SHARE_PICK,
    ST_SHARE_READ,
    ST_SHARE_ALIGN,
    ST_REPORT_WAIT,
    ST_REPORT_PICK,
    ST_REPORT_READ,
    ST_NEXT,
    ST_BOUND
  } state_t;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic pulses;
  logic capture_wait;
  logic event_wait;
  logic port_active;
  logic align_busy;

  // COMMAND
  state_t      state;
  state_t      push_return;
  logic        job_active;
  logic [2:0]  op;
  logic [5:0]  first;
  logic [6:0]  count;
  logic [23:0] start_time;
  logic [12:0] threshold;
  logic [4:0]  repetitions;
  logic [4:0]  last_repetition;
  logic [14:0] spacing_step;
  logic        spacing_odd;
  logic        last_swap;
  logic        measuring;
  logic [7:0]  symbol_mask;
  logic        command_ok;

  // CONTEXT SETS
  logic [63:0] job_set;                 // contexts of the range not yet taken up
  logic [63:0] share_set;               // contexts still to be tried for the window
  logic [63:0] report_set;              // contexts whose reports are due
  logic [63:0] cell_set;                // detected members waiting for measurement
  logic [2:0]  scan_select;
  logic [63:0] scan_vector;
  logic        scan_any_next;
  logic [5:0]  scan_index_next;
  logic        scan_any;
  logic [5:0]  scan_index;
  logic [63:0] free_vector;
  logic [63:0] found_vector;
  logic [63:0] detected_vector;
  logic [127:0] states;

  // WINDOW
  logic [23:0] bound;
  logic [23:0] next_bound;
  logic [23:0] window;
  logic [23:0] window_share;
  logic [4:0]  repetition;
  logic [5:0]  leader;
  logic [1:0]  leader_root;
  logic        windows_done;
  logic [1:0]  root;
  logic [23:0] later_difference;
  logic [23:0] leader_base;
  logic [23:0] leader_bound;
  logic [23:0] result_reference;
  logic [23:0] cell_reference;
  logic [23:0] peak_reference;
  logic [23:0] repetition_window;
  logic [23:0] window_end;

  // SEARCH
  logic [3:0]  peak;
  logic        peak_ok;
  logic [10:0] position;
  logic [1:0]  lag;
  logic [12:0] metric;
  logic [14:0] t_c_raw;
  logic [13:0] t_c;
  logic [23:0] base;
  logic [3:0]  found_count;
  logic [3:0]  stored_count;

  // CONTEXT PORT
  logic         port_request;
  logic [2:0]   port_operation;
  logic [5:0]   port_context;
  logic         port_done;
  logic [255:0] port_data;
  logic         port_clearing;
  logic [23:0]  update_reference;
  logic         update_parity;
  logic         memory_read;
  logic         memory_write;
  logic [5:0]   memory_addr;
  logic [255:0] memory_wdata;
  logic [255:0] memory_rdata;
  logic         report_second;

  // ALIGNMENT
  logic        align_start;
  logic [23:0] align_base;
  logic [23:0] align_bound;
  logic        align_done;
  logic [13:0] align_remainder;
  logic        align_parity;
  logic [23:0] align_result;
  logic        context_parity;

  // TRANSFORM JOBS
  logic        next_valid;               // next job's context read and aligned
  logic [5:0]  next_context;
  logic [1:0]  next_root;
  logic [11:0] next_offset;
  logic        share_done;
  logic [5:0]  transform_context;
  logic [11:0] transform_offset;
  logic [11:0] transform_sss_offset;
  logic        transform_first;
  logic        transform_last;
  logic        transform_swap;
  logic        transform_xbuf;
  logic        pss_loaded;               // between a PSS and its SSS transform
  logic        fft_open;
  logic        xbuf_next;
  logic        fft_free;
  logic        xbuf_free;
  logic        crs_free;
  logic        issue_sss;
  logic        issue_pss;
  logic        issue_crs;
  logic        issue_any;

  // SWEEPS
  logic        pending_valid;
  logic [5:0]  pending_context;
  logic [11:0] pending_offset;
  logic        pending_xbuf;
  logic        pending_first;
  logic        pending_last;
  logic        pending_swap;
  logic        running_valid;
  logic [5:0]  running_context;
  logic [11:0] running_offset;
  logic        running_xbuf;
  logic        running_last;
  logic        tail_valid;
  logic [5:0]  tail_context;
  logic [11:0] tail_offset;
  logic        result_valid;
  logic [5:0]  result_context;
  logic [11:0] result_offset;
  logic [9:0]  result_h;
  logic [31:0] result_best;
  logic [31:0] result_second;
  logic        launch;
  logic        sweep_end;
  logic        result_taken;
  logic        window_clear;

  // CELL MEASUREMENT
  logic        cell_load;
  logic        cell_release;
  logic        cell_finish;
  logic        cell_lookup;
  logic        cell_active;
  logic [5:0]  cell_context;
  logic [11:0] cell_offset;
  logic        cell_parity;
  logic [3:0]  cell_index;
  logic [3:0]  cell_seen;
  logic [3:0]  cell_count;
  logic        cell_ready;
  logic [11:0] cell_symbol_offset;
  logic [4:0]  cell_symbol_ns;
  logic        cell_symbol_l;
  logic        cell_finish_sent;
  logic        cell_result;
  logic        cell_all_issued;
  logic [13:0] candidate_offset;
  logic        candidate_inside;
  logic [4:0]  candidate_ns;
  logic [3:0]  first_inside;
  logic [8:0]  nid;

  // OUTPUT REGISTERS
  logic        cap_arm_q;
  logic [23:0] cap_start_time_q;
  logic        search_start_q;
  logic [2:0]  search_log2n_q;
  logic [4:0]  search_shift_q;
  logic        fft_start_q;
  logic [1:0]  fft_kind_q;
  logic [11:0] fft_offset_q;
  logic [1:0]  fft_root_q;
  logic        fft_xbuf_q;
  logic        sss_start_q;
  logic        sss_xbuf_q;
  logic        sss_first_q;
  logic        sss_last_q;
  logic        sss_swap_q;
  logic        crs_start_q;
  logic [8:0]  crs_nid_q;
  logic        crs_symbol_q;
  logic [4:0]  crs_ns_q;
  logic        crs_l_q;
  logic        crs_finish_q;
  logic        report_push_q;
  logic [63:0] report_word_q;
  logic [7:0]  events_q;

  assign cap_arm = cap_arm_q;
  assign cap_start_time = cap_start_time_q;
  assign search_start = search_start_q;
  assign search_log2n = search_log2n_q;
  assign search_shift = search_shift_q;
  assign peak_index = peak;
  assign fft_start = fft_start_q;
  assign fft_kind = fft_kind_q;
  assign fft_offset = fft_offset_q;
  assign fft_root = fft_root_q;
  assign fft_xbuf = fft_xbuf_q;
  assign sss_start = sss_start_q;
  assign sss_xbuf = sss_xbuf_q;
  assign sss_first = sss_first_q;
  assign sss_last = sss_last_q;
  assign sss_swap = sss_swap_q;
  assign crs_start = crs_start_q;
  assign crs_nid = crs_nid_q;
  assign crs_symbol = crs_symbol_q;
  assign crs_ns = crs_ns_q;
  assign crs_l = {1'b0, crs_l_q, 2'b00};
  assign crs_finish = crs_finish_q;
  assign report_push = report_push_q;
  assign report_word = report_word_q;
  assign events = events_q;

  // LEVEL-1 CLOCK GATE
  assign pulses = cap_arm_q | search_start_q | fft_start_q | sss_start_q | crs_start_q | crs_symbol_q
                | crs_finish_q | report_push_q | (|events_q);
  // The gate stays shut while a job only waits for its capture window, and
  // cap_done opens it again. Idle power is spent in this state.
  assign capture_wait = (state == ST_CAPTURE);

  // The gate is also shut in the cycles of ST_RUN in which no branch can fire,
  // no CRS symbol is looked up and no sweep is handed over, so that only
  // fft_done, sss_done or crs_done can move the job on. A falling busy input
  // lets a transform, a sweep or crs_finish start without a done pulse, so the
  // busy inputs take part through issue_any, cell_finish, launch and sweep_end.
  assign event_wait = (state == ST_RUN) && !issue_any && !result_valid && !cell_finish && !cell_result
                    && (cell_active || !(|cell_set)) && (next_valid || share_done) && !(|report_set)
                    && !window_clear && !cell_lookup && !launch && !sweep_end;
  assign gate_enable = reset | cmd_valid | ctx_req | (job_active & !capture_wait & !event_wait) | port_active
                     | align_busy | pulses | cap_done | search_done | fft_done | sss_done | crs_done;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // CONTEXT SETS
  // The four context sets change only in the states below, so they sit behind
  // a gate of their own and hold still through the sweeps and transforms.
  logic sets_enable;
  logic sets_clock;

  assign sets_enable = reset
                     || state inside {ST_CHECK, ST_RANGE, ST_PICK, ST_WINDOW_SETUP, ST_DETECT_UPDATE,
                                      ST_MEASURE_UPDATE, ST_CELL_PICK, ST_SHARE_PICK, ST_SHARE_ALIGN,
                                      ST_REPORT_READ};

  ncs_clock_gate u_sets_gate (
    .clk         (gclk),
    .enable      (sets_enable),
    .test_enable (scan_en),
    .gclk        (sets_clock)
  );

  always_ff @(posedge sets_clock) begin
    if (!reset) begin
      case (state)
        ST_CHECK: begin
          for (int c = 0; c < 64; c++) begin
            job_set[c] <= (c < count);
          end
        end

        ST_RANGE: begin
          job_set <= job_set << first;
          report_set <= '0;
          cell_set <= '0;
        end

        ST_PICK: begin
          if (scan_any) begin
            job_set[scan_index] <= 1'b0;
          end
        end

        ST_WINDOW_SETUP: begin
          share_set <= job_set;
          if (op == OP_MEASURE) begin
            cell_set[leader] <= 1'b1;
          end
        end

        ST_DETECT_UPDATE: begin
          if (port_done) begin
            if (measuring) begin
              cell_set[port_context] <= 1'b1;
            end else begin
              report_set[port_context] <= 1'b1;
            end
          end
        end

        ST_MEASURE_UPDATE: begin
          if (port_done) begin
            report_set[port_context] <= 1'b1;
          end
        end

        ST_CELL_PICK: cell_set[scan_index] <= 1'b0;

        ST_SHARE_PICK: begin
          if (scan_any) begin
            share_set[scan_index] <= 1'b0;
          end
        end

        ST_SHARE_ALIGN: begin
          if (align_done && align_remainder <= SHARE_LIMIT) begin
            job_set[port_context] <= 1'b0;
          end
        end

        ST_REPORT_READ: begin
          if (port_done && !(op == OP_DETECT && measuring && !report_second)) begin
            report_set[port_context] <= 1'b0;
          end
        end

        default: ;
      endcase
    end
  end

  // STATUS
  assign status = {14'd0, repetition, leader, (state == ST_PUSH) && report_full,
                   (state == ST_ARM) || (state == ST_CAPTURE), port_clearing, op, job_active};

  // CONTEXT MEMORY
  ncs_sram_64x256 u_context (
    .clk   (gclk),
    .scan_en (scan_en),
    .read  (memory_read),
    .write (memory_write),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  ncs_sched_context u_port (
    .clk             (gclk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request         (port_request),
    .operation       (port_operation),
    .context_index   (port_context),
    .done            (port_done),
    .data            (port_data),
    .clearing        (port_clearing),
    .active          (port_active),
    .search_root     (peak[3:2]),
    .search_lag      (lag),
    .search_position (position),
    .search_metric   (metric),
    .search_t_c      (t_c),
    .reference       (update_reference),
    .parity          (update_parity),
    .best_h          (result_h),
    .repetitions     (repetitions),
    .best_metric     (result_best),
    .second_metric   (result_second),
    .symbols         (cell_count),
    .rsrp            (crs_rsrp),
    .rssi            (crs_rssi),
    .rsrq            (crs_rsrq),
    .ctx_req         (ctx_req),
    .ctx_write       (ctx_write),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_ack         (ctx_ack),
    .ctx_rdata       (ctx_rdata),
    .memory_read     (memory_read),
    .memory_write    (memory_write),
    .memory_addr     (memory_addr),
    .memory_wdata    (memory_wdata),
    .memory_rdata    (memory_rdata),
    .states          (states)
  );

  // HALF-FRAME ALIGNMENT
  ncs_sched_align u_align (
    .clk       (gclk),
    .reset     (reset),
    .start     (align_start),
    .base      (align_base),
    .bound     (align_bound),
    .busy      (align_busy),
    .done      (align_done),
    .remainder (align_remainder),
    .parity    (align_parity),
    .result    (align_result)
  );

  // CONTEXT SCAN
  always_comb begin
    for (int c = 0; c < 64; c++) begin
      free_vector[c] = (states[2 * c +: 2] == 2'd0);
      found_vector[c] = (states[2 * c +: 2] == 2'd1);
      detected_vector[c] = states[2 * c + 1];
    end
    case (scan_select)
      SELECT_FREE:   scan_vector = free_vector & job_set;
      SELECT_LEADER: scan_vector = ((op == OP_MEASURE) ? detected_vector : found_vector) & job_set;
      SELECT_SHARE:  scan_vector = found_vector & share_set;
      SELECT_CELL:   scan_vector = cell_set;
      default:       scan_vector = report_set;
    endcase
  end

  ncs_sched_lowest u_lowest (
    .vector (scan_vector),
    .any    (scan_any_next),
    .index  (scan_index_next)
  );

  // The scan result can go stale while the gate is shut for an event. Every
  // state that reads it is entered through a cycle that loads it again.
  always_ff @(posedge gclk) begin
    scan_any <= scan_any_next;
    scan_index <= scan_index_next;
  end

  // FFT ISSUE
  // A job's PSS transform waits until its X buffer is free, and a CRS symbol
  // fills the FFT meanwhile. A CRS transform never comes between a PSS and
  // its SSS transform, so it never overwrites working array A of a job.
  assign fft_free = !fft_open && !fft_busy;
  assign xbuf_free = !(running_valid && running_xbuf == xbuf_next);
  assign crs_free = !crs_symbol_q && !crs_busy && !crs_start_q;
  assign issue_sss = (state == ST_RUN) && fft_free && pss_loaded;
  assign issue_pss = (state == ST_RUN) && fft_free && !pss_loaded && next_valid && !pending_valid && xbuf_free;
  assign issue_crs = (state == ST_RUN) && fft_free && !pss_loaded && !(next_valid && !pending_valid && xbuf_free)
                   && cell_active && cell_ready && crs_free;
  assign issue_any = issue_sss || issue_pss || issue_crs;

  // SWEEP LAUNCH
  // sss_start follows the first cycle in which sss_busy is seen low, so the
  // next sweep starts without waiting for the previous one's tail.
  assign launch = pending_valid && !sss_start_q && !sss_busy;
  assign sweep_end = running_valid && !sss_start_q && !sss_busy;

  always_ff @(posedge gclk) begin
    if (reset) begin
      fft_open <= 1'b0;
      pending_valid <= 1'b0;
      running_valid <= 1'b0;
      tail_valid <= 1'b0;
      result_valid <= 1'b0;
      sss_start_q <= 1'b0;
      sss_xbuf_q <= 1'b0;
      sss_first_q <= 1'b0;
      sss_last_q <= 1'b0;
      sss_swap_q <= 1'b0;
    end else begin
      sss_start_q <= launch;

      if (issue_any) begin
        fft_open <= 1'b1;
      end else if (fft_done) begin
        fft_open <= 1'b0;
      end

      if (fft_done && fft_open && fft_kind_q == KIND_SSS) begin
        pending_valid <= 1'b1;
        pending_context <= transform_context;
        pending_offset <= transform_offset;
        pending_xbuf <= transform_xbuf;
        pending_first <= transform_first;
        pending_last <= transform_last;
        pending_swap <= transform_swap;
      end else if (launch) begin
        pending_valid <= 1'b0;
      end

      if (launch) begin
        sss_xbuf_q <= pending_xbuf;
        sss_first_q <= pending_first;
        sss_last_q <= pending_last;
        sss_swap_q <= pending_swap;
        running_valid <= 1'b1;
        running_context <= pending_context;
        running_offset <= pending_offset;
        running_xbuf <= pending_xbuf;
        running_last <= pending_last;
      end else if (sweep_end) begin
        running_valid <= 1'b0;
      end

      if (sweep_end && running_last) begin
        tail_valid <= 1'b1;
        tail_context <= running_context;
        tail_offset <= running_offset;
      end else if (sss_done) begin
        tail_valid <= 1'b0;
      end

      if (sss_done && tail_valid) begin
        result_valid <= 1'b1;
        result_context <= tail_context;
        result_offset <= tail_offset;
        result_h <= sss_best_h;
        result_best <= sss_best_metric;
        result_second <= sss_second_metric;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  // CRS SYMBOLS OF A CELL
  // Twelve CRS symbol times from the subframe before the cell's PSS subframe
  // to the one after are tried in time order, and those inside the window
  // are measured. The scan starts at the first time that is not before the
  // window, so the first symbol of a cell is ready a fixed time after it starts.
  always_comb begin
    if (align_remainder >= 14'd2742) begin
      first_inside = 4'd0;
    end else if (align_remainder >= 14'd2194) begin
      first_inside = 4'd1;
    end else if (align_remainder >= 14'd1782) begin
      first_inside = 4'd2;
    end else if (align_remainder >= 14'd1234) begin
      first_inside = 4'd3;
    end else if (align_remainder >= 14'd822) begin
      first_inside = 4'd4;
    end else if (align_remainder >= 14'd274) begin
      first_inside = 4'd5;
    end else begin
      first_inside = 4'd6;
    end
  end

  always_comb begin
    case (cell_index)
      4'd0:    candidate_offset = {2'd0, cell_offset} - 14'd2742;
      4'd1:    candidate_offset = {2'd0, cell_offset} - 14'd2194;
      4'd2:    candidate_offset = {2'd0, cell_offset} - 14'd1782;
      4'd3:    candidate_offset = {2'd0, cell_offset} - 14'd1234;
      4'd4:    candidate_offset = {2'd0, cell_offset} - 14'd822;
      4'd5:    candidate_offset = {2'd0, cell_offset} - 14'd274;
      4'd6:    candidate_offset = {2'd0, cell_offset} + 14'd138;
      4'd7:    candidate_offset = {2'd0, cell_offset} + 14'd686;
      4'd8:    candidate_offset = {2'd0, cell_offset} + 14'd1098;
      4'd9:    candidate_offset = {2'd0, cell_offset} + 14'd1646;
      4'd10:   candidate_offset = {2'd0, cell_offset} + 14'd2058;
      default: candidate_offset = {2'd0, cell_offset} + 14'd2606;
    endcase
    candidate_inside = !candidate_offset[13] && (candidate_offset <= 14'd3712);
    case (cell_index[3:2])
      2'd0:    candidate_ns = cell_parity ? 5'd8 : 5'd18;
      2'd1:    candidate_ns = cell_parity ? 5'd10 : 5'd0;
      default: candidate_ns = cell_parity ? 5'd12 : 5'd2;
    endcase
  end

  assign cell_all_issued = cell_active && (cell_index == 4'd12) && !cell_ready;
  assign cell_lookup = cell_active && !cell_ready && (cell_index != 4'd12);

  always_ff @(posedge gclk) begin
    if (reset) begin
      cell_active <= 1'b0;
      cell_ready <= 1'b0;
      cell_finish_sent <= 1'b0;
      cell_result <= 1'b0;
      cell_index <= 4'd0;
    end else if (cell_load) begin
      cell_active <= 1'b1;
      cell_ready <= 1'b0;
      cell_finish_sent <= 1'b0;
      cell_result <= 1'b0;
      cell_index <= first_inside;
      cell_seen <= 4'd0;
      cell_count <= 4'd0;
      cell_context <= port_context;
      cell_offset <= align_remainder[11:0];
      cell_parity <= context_parity ^ align_parity;
    end else begin
      if (issue_crs) begin
        cell_ready <= 1'b0;
        cell_count <= cell_count + 4'd1;
      end else if (cell_lookup) begin
        cell_index <= cell_index + 4'd1;
        if (candidate_inside) begin
          cell_seen <= cell_seen + 4'd1;
          if (symbol_mask[cell_seen[2:0]]) begin
            cell_ready <= 1'b1;
            cell_symbol_offset <= candidate_offset[11:0];
            cell_symbol_ns <= candidate_ns + {4'd0, cell_index[1]};
            cell_symbol_l <= cell_index[0];
          end
        end
      end
      if (cell_finish) begin
        cell_finish_sent <= 1'b1;
      end
      if (crs_done && cell_finish_sent) begin
        cell_result <= 1'b1;
      end
      if (cell_release) begin
        cell_active <= 1'b0;
        cell_finish_sent <= 1'b0;
        cell_result <= 1'b0;
      end
    end
  end

  // JOB SEQUENCE
  assign command_ok = (cmd_word[2:0] == OP_SEARCH) || (cmd_word[2:0] == OP_DETECT) || (cmd_word[2:0] == OP_MEASURE);
  assign later_difference = sample_time - next_bound;

  // SUMS
  // Each sum has its own adder from registers, so that no adder sits behind
  // an operand multiplexer decoded from the state.
  assign leader_base = port_data[87:64] - {12'd0, PSS_OFFSET};
  assign leader_bound = bound + WINDOW_LEAD;
  assign result_reference = window + {12'd0, result_offset};
  assign cell_reference = window + {12'd0, cell_offset};
  assign peak_reference = base + {10'd0, t_c};
  assign repetition_window = window + {9'd0, spacing_step};
  assign window_end = window + WINDOW_STEP;

  always_ff @(posedge gclk) begin
    window_share <= window + {12'd0, PSS_TO_SSS};
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      state <= ST_IDLE;
      job_active <= 1'b0;
      op <= 3'd0;
      events_q <= 8'd0;
      report_push_q <= 1'b0;
      port_request <= 1'b0;
      align_start <= 1'b0;
      cap_arm_q <= 1'b0;
      search_start_q <= 1'b0;
      fft_start_q <= 1'b0;
      crs_start_q <= 1'b0;
      crs_symbol_q <= 1'b0;
      crs_finish_q <= 1'b0;
      next_valid <= 1'b0;
      pss_loaded <= 1'b0;
      xbuf_next <= 1'b0;
      leader <= 6'd0;
      repetition <= 5'd0;
      peak <= 4'd0;
      scan_select <= SELECT_FREE;
      cap_start_time_q <= 24'd0;
      search_log2n_q <= 3'd0;
      search_shift_q <= 5'd0;
      fft_kind_q <= KIND_PSS;
      fft_offset_q <= 12'd0;
      fft_root_q <= 2'd0;
      fft_xbuf_q <= 1'b0;
      crs_nid_q <= 9'd0;
      crs_ns_q <= 5'd0;
      crs_l_q <= 1'b0;
      report_word_q <= 64'd0;
    end else begin
      events_q <= 8'd0;
      report_push_q <= 1'b0;
      port_request <= 1'b0;
      align_start <= 1'b0;
      cap_arm_q <= 1'b0;
      search_start_q <= 1'b0;
      fft_start_q <= 1'b0;
      crs_start_q <= 1'b0;
      crs_symbol_q <= 1'b0;
      crs_finish_q <= 1'b0;

      // Commands
      if (cmd_valid) begin
        if (job_active) begin
          events_q[2] <= 1'b1;
        end else if (!command_ok) begin
          events_q[3] <= 1'b1;
        end
      end

      // FFT jobs
      if (issue_sss) begin
        fft_start_q <= 1'b1;
        fft_kind_q <= KIND_SSS;
        fft_offset_q <= transform_sss_offset;
        fft_xbuf_q <= xbuf_next;
        transform_xbuf <= xbuf_next;
        xbuf_next <= !xbuf_next;
        pss_loaded <= 1'b0;
      end
      if (issue_pss) begin
        fft_start_q <= 1'b1;
        fft_kind_q <= KIND_PSS;
        fft_offset_q <= next_offset;
        fft_root_q <= next_root;
        transform_context <= next_context;
        transform_offset <= next_offset;
        transform_sss_offset <= next_offset - PSS_TO_SSS;
        transform_first <= (repetition == 5'd0);
        transform_last <= (repetition == last_repetition);
        transform_swap <= spacing_odd && repetition[0];
        next_valid <= 1'b0;
        pss_loaded <= 1'b1;
      end
      if (issue_crs) begin
        fft_start_q <= 1'b1;
        fft_kind_q <= KIND_CRS;
        fft_offset_q <= cell_symbol_offset;
        crs_symbol_q <= 1'b1;
        crs_ns_q <= cell_symbol_ns;
        crs_l_q <= cell_symbol_l;
      end

      case (state)
        ST_IDLE: begin
          if (cmd_valid && command_ok) begin
            job_active <= 1'b1;
            op <= cmd_word[2:0];
            first <= cmd_word[13:8];
            count <= cmd_word[20:14];
            start_time <= sample_time;
            search_log2n_q <= (cfg_search[2:0] > 3'd4) ? 3'd4 : cfg_search[2:0];
            search_shift_q <= cfg_search[7:3];
            threshold <= cfg_search[20:8];
            repetitions <= (cfg_detect[4:0] == 5'd0) ? 5'd1 : (cfg_detect[4:0] > 5'd16) ? 5'd16 : cfg_detect[4:0];
            spacing_odd <= cfg_detect[5] || (cfg_detect[6:5] == 2'd0);
            spacing_step <= (cfg_detect[6:5] == 2'd2) ? 15'd19200 : (cfg_detect[6:5] == 2'd3) ? 15'd28800 : HALF_FRAME;
            measuring <= cfg_detect[7] || (cmd_word[2:0] == OP_MEASURE);
            symbol_mask <= (cfg_measure[7:0] == 8'd0) ? 8'hFF : cfg_measure[7:0];
            state <= ST_CHECK;
          end
        end

        ST_CHECK: begin
          last_repetition <= repetitions - 5'd1;
          last_swap <= spacing_odd && !repetitions[0];
          if (count == 7'd0 || ({2'd0, first} + {1'b0, count}) > 8'd64) begin
            report_word_q <= {4'd15, first, 4'd1, op, 47'd0};
            push_return <= ST_DONE;
            state <= ST_PUSH;
          end else begin
            state <= ST_RANGE;
          end
        end

        ST_RANGE: begin
          report_second <= 1'b0;
          bound <= start_time;
          windows_done <= 1'b0;
          repetition <= 5'd0;
          found_count <= 4'd0;
          stored_count <= 4'd0;
          peak <= 4'd0;
          if (op == OP_SEARCH) begin
            state <= ST_SEARCH_START;
          end else begin
            state <= ST_SCAN;
          end
        end

        ST_PUSH: begin
          if (!report_full && !report_push_q) begin
            report_push_q <= 1'b1;
            events_q[1] <= 1'b1;
            case (report_word_q[63:60])
              4'd1:    events_q[4] <= 1'b1;
              4'd3:    events_q[5] <= 1'b1;
              4'd4:    events_q[6] <= 1'b1;
              4'd15:   events_q[7] <= 1'b1;
              default: begin
              end
            endcase
            state <= push_return;
          end
        end

        ST_DONE: begin
          if (!report_push_q) begin
            events_q[0] <= 1'b1;
            job_active <= 1'b0;
            state <= ST_IDLE;
          end
        end

        // SEARCH
        ST_SEARCH_START: begin
          search_start_q <= 1'b1;
          state <= ST_SEARCH_WAIT;
        end

        ST_SEARCH_WAIT: begin
          if (search_done) begin
            base <= search_base;
            state <= ST_PEAK_SELECT;
          end
        end

        ST_PEAK_SELECT: begin
          peak_ok <= peak_valid && (peak_metric >= threshold);
          position <= peak_position;
          lag <= peak_lag;
          metric <= peak_metric;
          state <= ST_PEAK_CHECK;
        end

        ST_PEAK_CHECK: begin
          t_c_raw <= {1'b0, position, 3'd0} + {12'd0, lag, 1'b0} - 15'd126;
          if (peak_ok) begin
            found_count <= found_count + 4'd1;
            state <= ST_PEAK_TC;
          end else begin
            state <= ST_PEAK_NEXT;
          end
        end

        ST_PEAK_TC: begin
          t_c <= t_c_raw[14] ? t_c_raw[13:0] + HALF_FRAME[13:0] : t_c_raw[13:0];
          scan_select <= SELECT_FREE;
          state <= ST_PEAK_REFERENCE;
        end

        ST_PEAK_REFERENCE: begin
          update_reference <= peak_reference;
          state <= ST_PEAK_FREE;
        end

        ST_PEAK_FREE: begin
          if (scan_any) begin
            stored_count <= stored_count + 4'd1;
            port_request <= 1'b1;
            port_operation <= PORT_SEARCH;
            port_context <= scan_index;
            state <= ST_PEAK_WRITE;
          end else begin
            report_word_q <= {4'd1, 6'd0, 1'b0, peak, metric, position, lag, t_c, 9'd0};
            push_return <= ST_PEAK_NEXT;
            state <= ST_PUSH;
          end
        end

        ST_PEAK_WRITE: begin
          if (port_done) begin
            report_word_q <= {4'd1, port_context, 1'b1, peak, metric, position, lag, t_c, 9'd0};
            push_return <= ST_PEAK_NEXT;
            state <= ST_PUSH;
          end
        end

        ST_PEAK_NEXT: begin
          if (peak == 4'd11) begin
            report_word_q <= {4'd2, first, base, found_count, stored_count, 22'd0};
            push_return <= ST_DONE;
            state <= ST_PUSH;
          end else begin
            peak <= peak + 4'd1;
            state <= ST_PEAK_SELECT;
          end
        end

        // WINDOW CHOICE
        ST_SCAN: begin
          scan_select <= SELECT_LEADER;
          state <= ST_SCAN_WAIT;
        end

        ST_SCAN_WAIT: begin
          state <= ST_PICK;
        end

        ST_PICK: begin
          if (!scan_any) begin
            if (windows_done) begin
              state <= ST_DONE;
            end else begin
              report_word_q <= {4'd15, first, 4'd2, op, 47'd0};
              push_return <= ST_DONE;
              state <= ST_PUSH;
            end
          end else begin
            leader <= scan_index;
            port_request <= 1'b1;
            port_operation <= PORT_READ;
            port_context <= scan_index;
            state <= ST_LEADER_READ;
          end
        end

        ST_LEADER_READ: begin
          if (port_done) begin
            leader_root <= port_data[4:3];
            align_base <= leader_base;
            align_bound <= leader_bound;
            align_start <= 1'b1;
            state <= ST_LEADER_ALIGN;
          end
        end

        ST_LEADER_ALIGN: begin
          if (align_done) begin
            window <= align_result;
            state <= ST_WINDOW_SETUP;
          end
        end

        ST_WINDOW_SETUP: begin
          if (op == OP_MEASURE) begin
            next_valid <= 1'b0;
            share_done <= 1'b1;
          end else begin
            next_valid <= 1'b1;
            next_context <= leader;
            next_root <= leader_root;
            next_offset <= PSS_OFFSET;
            share_done <= (repetitions != 5'd1);
          end
          state <= ST_ARM;
        end

        ST_ARM: begin
          cap_arm_q <= 1'b1;
          cap_start_time_q <= window;
          state <= ST_CAPTURE;
        end

        ST_CAPTURE: begin
          if (cap_done) begin
            state <= ST_RUN;
          end
        end

        // WINDOW PROCESSING
        ST_RUN: begin
          if (issue_any) begin
            state <= ST_RUN;
          end else if (result_valid) begin
            update_reference <= result_reference;
            update_parity <= result_h[0] ^ last_swap;
            port_request <= 1'b1;
            port_operation <= PORT_DETECT;
            port_context <= result_context;
            state <= ST_DETECT_UPDATE;
          end else if (cell_active && cell_all_issued && crs_free && !cell_finish_sent) begin
            crs_finish_q <= 1'b1;
          end else if (cell_result) begin
            update_reference <= cell_reference;
            update_parity <= cell_parity;
            port_request <= 1'b1;
            port_operation <= PORT_MEASURE;
            port_context <= cell_context;
            state <= ST_MEASURE_UPDATE;
          end else if (!cell_active && (|cell_set)) begin
            scan_select <= SELECT_CELL;
            state <= ST_CELL_WAIT;
          end else if (!next_valid && !share_done) begin
            scan_select <= SELECT_SHARE;
            state <= ST_SHARE_WAIT;
          end else if ((|report_set) && !report_full && !report_push_q) begin
            scan_select <= SELECT_REPORT;
            state <= ST_REPORT_WAIT;
          end else if (window_clear) begin
            state <= ST_NEXT;
          end
        end

        ST_DETECT_UPDATE: begin
          if (port_done) begin
            state <= ST_RUN;
          end
        end

        ST_MEASURE_UPDATE: begin
          if (port_done) begin
            state <= ST_RUN;
          end
        end

        // CELL START
        ST_CELL_WAIT: begin
          state <= ST_CELL_PICK;
        end

        ST_CELL_PICK: begin
          port_request <= 1'b1;
          port_operation <= PORT_READ;
          port_context <= scan_index;
          state <= ST_CELL_READ;
        end

        ST_CELL_READ: begin
          if (port_done) begin
            nid <= port_data[54:46];
            context_parity <= port_data[88];
            align_base <= port_data[87:64];
            align_bound <= window;
            align_start <= 1'b1;
            state <= ST_CELL_ALIGN;
          end
        end

        ST_CELL_ALIGN: begin
          if (align_done) begin
            crs_start_q <= 1'b1;
            crs_nid_q <= nid;
            state <= ST_RUN;
          end
        end

        // SHARED WINDOW
        ST_SHARE_WAIT: begin
          state <= ST_SHARE_PICK;
        end

        ST_SHARE_PICK: begin
          if (!scan_any) begin
            share_done <= 1'b1;
            state <= ST_RUN;
          end else begin
            port_request <= 1'b1;
            port_operation <= PORT_READ;
            port_context <= scan_index;
            state <= ST_SHARE_READ;
          end
        end

        ST_SHARE_READ: begin
          if (port_done) begin
            root <= port_data[4:3];
            align_base <= port_data[87:64];
            align_bound <= window_share;
            align_start <= 1'b1;
            state <= ST_SHARE_ALIGN;
          end
        end

        ST_SHARE_ALIGN: begin
          if (align_done) begin
            if (align_remainder <= SHARE_LIMIT) begin
              next_valid <= 1'b1;
              next_context <= port_context;
              next_root <= root;
              next_offset <= align_remainder[11:0] + PSS_TO_SSS;
            end
            state <= ST_RUN;
          end
        end

        // REPORTS
        ST_REPORT_WAIT: begin
          state <= ST_REPORT_PICK;
        end

        ST_REPORT_PICK: begin
          if (!scan_any) begin
            state <= ST_RUN;
          end else begin
            port_request <= 1'b1;
            port_operation <= PORT_READ;
            port_context <= scan_index;
            state <= ST_REPORT_READ;
          end
        end

        ST_REPORT_READ: begin
          if (port_done) begin
            if (op == OP_DETECT && !report_second) begin
              report_word_q <= {4'd3, port_context, port_data[54:46], port_data[55], port_data[60:56],
                                port_data[127:96], 7'd0};
            end else begin
              report_word_q <= {4'd4, port_context, port_data[54:46], port_data[187:184], 1'b0,
                                port_data[183:160], port_data[239:224]};
            end
            if (op == OP_DETECT && measuring && !report_second) begin
              report_second <= 1'b1;
            end else begin
              report_second <= 1'b0;
            end
            push_return <= ST_RUN;
            state <= ST_PUSH;
          end
        end

        // NEXT WINDOW
        ST_NEXT: begin
          if (op == OP_DETECT && repetition != last_repetition) begin
            repetition <= repetition + 5'd1;
            window <= repetition_window;
            state <= ST_WINDOW_SETUP;
          end else begin
            repetition <= 5'd0;
            windows_done <= 1'b1;
            next_bound <= window_end;
            state <= ST_BOUND;
          end
        end

        // A late window end moves the bound to the present sample time, so
        // that the next capture is still armed ahead of its start.
        ST_BOUND: begin
          if (!later_difference[23] && later_difference != 24'd0) begin
            bound <= sample_time;
          end else begin
            bound <= next_bound;
          end
          state <= ST_SCAN;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // CELL CONTROL
  assign cell_load = (state == ST_CELL_ALIGN) && align_done;
  assign cell_finish = (state == ST_RUN) && !issue_any && !result_valid && cell_active && cell_all_issued
                     && crs_free && !cell_finish_sent;
  assign cell_release = (state == ST_MEASURE_UPDATE) && port_done;
  assign result_taken = (state == ST_DETECT_UPDATE) && port_done;
  assign window_clear = !next_valid && !pss_loaded && !fft_open && !pending_valid && !running_valid && !tail_valid
                      && !cell_active && !(|cell_set) && !(|report_set);

  // CHECKS
  always_ff @(posedge gclk) begin
    if (!reset) begin
      assert (!(sss_done && tail_valid && result_valid && !result_taken))
        else $error("%m: SSS result arrived before the previous one was written");
      assert (!(sweep_end && running_last && tail_valid && !sss_done))
        else $error("%m: sweep ended before the previous sweep's result");
      assert (!(issue_crs && pss_loaded))
        else $error("%m: CRS transform between a PSS and its SSS transform");
      assert (!(report_push_q && report_full))
        else $error("%m: report pushed into a full FIFO");
      assert (!(cap_arm_q && cap_busy))
        else $error("%m: capture armed while busy");
      assert (!(search_start_q && search_busy))
        else $error("%m: search started while busy");
    end
  end

endmodule
