// Unit bench of the scheduler with timing stand-ins for the other units.
`timescale 1ns / 1ps
module tb_sched;

  localparam int SAMPLE_CYCLES = 40;
  localparam int SWEEP_BUSY = 2046;
  localparam int SWEEP_TAIL = 100;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = !clk;

  // DUT PORTS
  logic        scan_en = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_word = '0;
  logic [31:0] cfg_search = '0;
  logic [31:0] cfg_detect = '0;
  logic [31:0] cfg_measure = '0;
  logic [31:0] status;
  logic [7:0]  events;
  logic        ctx_req = 1'b0;
  logic        ctx_write = 1'b0;
  logic [8:0]  ctx_addr = '0;
  logic [31:0] ctx_wdata = '0;
  logic        ctx_ack;
  logic [31:0] ctx_rdata;
  logic [23:0] sample_time = '0;
  logic        cap_arm;
  logic [23:0] cap_start_time;
  logic        cap_busy = 1'b0;
  logic        cap_done = 1'b0;
  logic        search_start;
  logic [2:0]  search_log2n;
  logic [4:0]  search_shift;
  logic        search_busy = 1'b0;
  logic        search_done = 1'b0;
  logic [23:0] search_base = '0;
  logic [3:0]  peak_index;
  logic        peak_valid;
  logic [10:0] peak_position;
  logic [1:0]  peak_lag;
  logic [12:0] peak_metric;
  logic        fft_start;
  logic [1:0]  fft_kind;
  logic [11:0] fft_offset;
  logic [1:0]  fft_root;
  logic        fft_xbuf;
  logic        fft_busy = 1'b0;
  logic        fft_done = 1'b0;
  logic        sss_start;
  logic        sss_xbuf;
  logic        sss_first;
  logic        sss_last;
  logic        sss_swap;
  logic        sss_busy = 1'b0;
  logic        sss_done = 1'b0;
  logic [9:0]  sss_best_h = '0;
  logic [31:0] sss_best_metric = '0;
  logic [31:0] sss_second_metric = '0;
  logic        crs_start;
  logic [8:0]  crs_nid;
  logic        crs_symbol;
  logic [4:0]  crs_ns;
  logic [3:0]  crs_l;
  logic        crs_finish;
  logic        crs_busy = 1'b0;
  logic        crs_done = 1'b0;
  logic [23:0] crs_rsrp = '0;
  logic [23:0] crs_rssi = '0;
  logic [15:0] crs_rsrq = '0;
  logic        report_push;
  logic [63:0] report_word;
  logic        report_full;

  ncs_sched dut (.*);

  // FILES AND TABLES
  string folder;
  int seed;
  int report_file;
  int fft_file;
  int sss_file;
  int crs_file;
  int command_file;
  int errors = 0;
  logic [31:0] peak_table [12][4];
  logic [31:0] sss_table [64][3];
  logic [31:0] crs_table [64][3];
  int sss_next = 0;
  int crs_next = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // SAMPLE CLOCK
  int phase = 0;
  always @(posedge clk) begin
    if (!reset) begin
      if (phase == SAMPLE_CYCLES - 1) begin
        phase <= 0;
        sample_time <= sample_time + 24'd1;
      end else begin
        phase <= phase + 1;
      end
    end
  end

  // CAPTURE STAND-IN
  logic [23:0] window = '0;
  logic        armed = 1'b0;
  always @(posedge clk) begin
    cap_done <= 1'b0;
    if (reset) begin
      armed <= 1'b0;
      cap_busy <= 1'b0;
    end else if (cap_arm) begin
      if (armed) fail("arm while a capture is armed");
      if ($signed(cap_start_time - sample_time) < 32) fail("capture armed too late");
      armed <= 1'b1;
      cap_busy <= 1'b1;
      window <= cap_start_time;
    end else if (armed && sample_time == window + 24'd3840) begin
      armed <= 1'b0;
      cap_busy <= 1'b0;
      cap_done <= 1'b1;
    end
  end

  // PSS STAND-IN
  logic [23:0] search_end;
  always @(posedge clk) begin
    search_done <= 1'b0;
    if (reset) begin
      search_busy <= 1'b0;
    end else if (search_start) begin
      search_busy <= 1'b1;
      search_base <= ((sample_time + 24'd1919) / 24'd1920) * 24'd1920;
      search_end <= ((sample_time + 24'd1919) / 24'd1920) * 24'd1920 + (24'd9600 << search_log2n);
    end else if (search_busy && sample_time == search_end) begin
      search_busy <= 1'b0;
      search_done <= 1'b1;
    end
  end
  assign peak_valid = peak_table[peak_index][0][0];
  assign peak_position = peak_table[peak_index][1][10:0];
  assign peak_lag = peak_table[peak_index][2][1:0];
  assign peak_metric = peak_table[peak_index][3][12:0];

  // FFT STAND-IN
  int fft_count = 0;
  logic pss_loaded = 1'b0;
  logic sweep_running = 1'b0;
  logic sweep_xbuf = 1'b0;
  always @(posedge clk) begin
    fft_done <= 1'b0;
    if (reset) begin
      fft_busy <= 1'b0;
      pss_loaded <= 1'b0;
    end else if (fft_start) begin
      if (fft_busy) fail("FFT started while busy");
      if (armed) fail("FFT started while the window is captured");
      case (fft_kind)
        2'd0: begin
          if (pss_loaded) fail("PSS transform after a PSS transform");
          pss_loaded <= 1'b1;
          fft_count <= 400;
          $fdisplay(fft_file, "pss %0d %0d %0d", window, fft_offset, fft_root);
        end
        2'd1: begin
          if (!pss_loaded) fail("SSS transform without its PSS transform");
          if (sweep_running && sweep_xbuf == fft_xbuf) fail("X buffer written while a sweep reads it");
          pss_loaded <= 1'b0;
          fft_count <= 420;
          $fdisplay(fft_file, "sss %0d %0d 0", window, fft_offset);
        end
        default: begin
          if (pss_loaded) fail("CRS transform between a PSS and its SSS transform");
          if (!crs_symbol) fail("CRS transform without crs_symbol");
          fft_count <= 340;
          $fdisplay(fft_file, "crs %0d %0d 0", window, fft_offset);
        end
      endcase
      fft_busy <= 1'b1;
    end else if (fft_busy) begin
      if (fft_count == 1) begin
        fft_busy <= 1'b0;
        fft_done <= 1'b1;
      end
      fft_count <= fft_count - 1;
    end
  end

  // SSS STAND-IN
  int sweep_count = 0;
  int tail_count = 0;
  logic sweep_last = 1'b0;
  logic tail_active = 1'b0;
  longint last_start = -1;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) begin
    sss_done <= 1'b0;
    if (reset) begin
      sss_busy <= 1'b0;
      sweep_running <= 1'b0;
      tail_active <= 1'b0;
    end else if (sss_start) begin
      if (sss_busy) fail("sweep started while busy");
      $fdisplay(sss_file, "sweep %0d %0d %0d %0d %0d", sss_first, sss_last, sss_swap, sss_xbuf,
                last_start < 0 ? 0 : cycle - last_start);
      last_start <= cycle;
      sss_busy <= 1'b1;
      sweep_running <= 1'b1;
      sweep_xbuf <= sss_xbuf;
      sweep_last <= sss_last;
      sweep_count <= SWEEP_BUSY;
    end else if (sss_busy) begin
      if (sweep_count == 1) begin
        sss_busy <= 1'b0;
        sweep_running <= 1'b0;
        if (sweep_last) begin
          if (tail_active) fail("two sweep tails at once");
          tail_active <= 1'b1;
          tail_count <= SWEEP_TAIL;
        end
      end
      sweep_count <= sweep_count - 1;
    end
    if (tail_active && !reset) begin
      if (tail_count == 1) begin
        tail_active <= 1'b0;
        sss_done <= 1'b1;
        sss_best_h <= sss_table[sss_next][0][9:0];
        sss_best_metric <= sss_table[sss_next][1];
        sss_second_metric <= sss_table[sss_next][2];
        sss_next <= sss_next + 1;
      end
      tail_count <= tail_count - 1;
    end
  end

  // CRS STAND-IN
  int crs_count = 0;
  int finish_count = 0;
  logic [8:0] cell_nid = '0;
  always @(posedge clk) begin
    crs_done <= 1'b0;
    if (reset) begin
      crs_busy <= 1'b0;
      finish_count <= 0;
    end
    if (crs_start) begin
      if (crs_busy) fail("CRS start while busy");
      cell_nid <= crs_nid;
    end
    if (crs_symbol) begin
      if (crs_busy) fail("CRS symbol while busy");
      if (!fft_start || fft_kind != 2'd2) fail("crs_symbol without a CRS transform");
      $fdisplay(crs_file, "crs %0d %0d %0d %0d %0d", cell_nid, crs_ns, crs_l, window, fft_offset);
      crs_busy <= 1'b1;
      crs_count <= 360;
    end else if (crs_busy) begin
      if (crs_count == 1) crs_busy <= 1'b0;
      crs_count <= crs_count - 1;
    end
    if (crs_finish) begin
      if (crs_busy) fail("CRS finish while busy");
      finish_count <= 20;
    end else if (finish_count > 0) begin
      if (finish_count == 1) begin
        crs_done <= 1'b1;
        crs_rsrp <= crs_table[crs_next][0][23:0];
        crs_rssi <= crs_table[crs_next][1][23:0];
        crs_rsrq <= crs_table[crs_next][2][15:0];
        crs_next <= crs_next + 1;
      end
      finish_count <= finish_count - 1;
    end
  end

  // REPORT FIFO STAND-IN
  // The full flag is a register, as in the FIFO itself. Taken straight from
  // the queue it would change before the scheduler's gated clock edge.
  logic [63:0] fifo [$];
  logic        ready_phase = 1'b1;
  always @(posedge clk) begin
    if (reset) begin
      fifo.delete();
      report_full <= 1'b0;
    end else begin
      if (fifo.size() > 0 && ready_phase && ($urandom % 4 == 0)) begin
        $fdisplay(report_file, "%016x", fifo[0]);
        void'(fifo.pop_front());
      end
      if (report_push) begin
        if (fifo.size() == 8) fail("push into a full FIFO");
        fifo.push_back(report_word);
      end
      report_full <= (fifo.size() == 8);
      if ($urandom % 20000 == 0) ready_phase <= !ready_phase;
    end
  end

  // GATE CHECK
  // With +open_gate, scan_en holds the scheduler's clock gates open, and no
  // register below the level-1 gate may then move in a cycle of a job in
  // which that gate's enable is low. The scan result is left out, because it
  // may go stale there and is loaded again before any use. Cycles outside a
  // job are left out too, because the write strobe of the context clearing
  // stays high until the gate next opens, which writes zeros to context 63 again.
  logic [4095:0] registers;
  logic [4095:0] registers_before = '0;
  logic          gate_shut = 1'b0;
  assign registers = 4096'({
    dut.state, dut.push_return, dut.job_active, dut.op, dut.first, dut.count, dut.start_time, dut.threshold,
    dut.repetitions, dut.last_repetition, dut.spacing_step, dut.spacing_odd, dut.last_swap, dut.measuring,
    dut.symbol_mask, dut.job_set, dut.share_set, dut.report_set, dut.cell_set, dut.scan_select,
    dut.bound, dut.next_bound, dut.window, dut.window_share, dut.repetition, dut.leader, dut.leader_root,
    dut.windows_done, dut.root, dut.peak, dut.peak_ok, dut.position, dut.lag, dut.metric, dut.t_c_raw, dut.t_c,
    dut.base, dut.found_count, dut.stored_count, dut.port_request, dut.port_operation, dut.port_context,
    dut.update_reference, dut.update_parity, dut.report_second, dut.align_start, dut.align_base, dut.align_bound,
    dut.context_parity, dut.next_valid, dut.next_context, dut.next_root, dut.next_offset, dut.share_done,
    dut.transform_context, dut.transform_offset, dut.transform_sss_offset, dut.transform_first,
    dut.transform_last, dut.transform_swap, dut.transform_xbuf, dut.pss_loaded, dut.fft_open, dut.xbuf_next,
    dut.pending_valid, dut.pending_context, dut.pending_offset, dut.pending_xbuf, dut.pending_first,
    dut.pending_last, dut.pending_swap, dut.running_valid, dut.running_context, dut.running_offset,
    dut.running_xbuf, dut.running_last, dut.tail_valid, dut.tail_context, dut.tail_offset, dut.result_valid,
    dut.result_context, dut.result_offset, dut.result_h, dut.result_best, dut.result_second,
    dut.cell_active, dut.cell_context, dut.cell_offset, dut.cell_parity, dut.cell_index, dut.cell_seen,
    dut.cell_count, dut.cell_ready, dut.cell_symbol_offset, dut.cell_symbol_ns, dut.cell_symbol_l,
    dut.cell_finish_sent, dut.cell_result, dut.nid,
    dut.cap_arm_q, dut.cap_start_time_q, dut.search_start_q, dut.search_log2n_q, dut.search_shift_q,
    dut.fft_start_q, dut.fft_kind_q, dut.fft_offset_q, dut.fft_root_q, dut.fft_xbuf_q, dut.sss_start_q,
    dut.sss_xbuf_q, dut.sss_first_q, dut.sss_last_q, dut.sss_swap_q, dut.crs_start_q, dut.crs_nid_q,
    dut.crs_symbol_q, dut.crs_ns_q, dut.crs_l_q, dut.crs_finish_q, dut.report_push_q, dut.report_word_q,
    dut.events_q,
    dut.u_port.phase, dut.u_port.clear_count, dut.u_port.job_pending, dut.u_port.apb_pending,
    dut.u_port.serving_apb, dut.u_port.apb_write, dut.u_port.apb_addr, dut.u_port.apb_wdata, dut.u_port.data,
    dut.u_port.done, dut.u_port.ctx_ack, dut.u_port.ctx_rdata, dut.u_port.memory_read, dut.u_port.memory_write,
    dut.u_port.memory_addr, dut.u_port.states,
    dut.u_align.phase, dut.u_align.step, dut.u_align.bound_q, dut.u_align.difference, dut.u_align.dividend,
    dut.u_align.done, dut.u_align.remainder, dut.u_align.parity, dut.u_align.result
  });

  int shut_cycles = 0;
  int event_cycles = 0;
  always @(posedge clk) begin
    if (gate_shut && registers != registers_before) fail("register moved while the level-1 gate is shut");
    gate_shut <= scan_en && !reset && !dut.gate_enable && dut.job_active;
    registers_before <= registers;
    if (!reset && !dut.gate_enable && dut.job_active) shut_cycles++;
    if (!reset && !dut.gate_enable && dut.event_wait) event_cycles++;
  end

  // CONTEXT PORT PROTOCOL
  // Exactly one ctx_ack for each request, in a cycle in which it is high.
  logic context_answered = 1'b0;
  int stray_acks = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (ctx_ack && (!ctx_req || context_answered)) begin
        stray_acks++;
        fail("ctx_ack without an open context request");
      end
      if (!ctx_req) context_answered <= 1'b0;
      else if (ctx_ack) context_answered <= 1'b1;
    end
  end

  // APB CONTEXT ACCESS
  logic [31:0] read_value;
  task automatic context_access(input logic write, input logic [8:0] address, input logic [31:0] value);
    int wait_cycles = 0;
    @(negedge clk);
    ctx_req = 1'b1;
    ctx_write = write;
    ctx_addr = address;
    ctx_wdata = value;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!ctx_ack && wait_cycles < 200);
    if (!ctx_ack) fail("context access not acknowledged");
    read_value = ctx_rdata;

    // The register file lowers its request on the edge that ends the
    // acknowledge cycle, so the port still sees it high there.
    @(negedge clk);
    ctx_req = 1'b0;
    @(negedge clk);
  endtask

  // PROGRAM
  initial begin
    int program_file;
    int time_value;
    int kind;
    int argument;
    longint unsigned value;
    int file;
    int code;
    int idle_cycles;
    int starts;
    logic [7:0] seen_events;
    logic [63:0] pushed [$];

    if (!$value$plusargs("folder=%s", folder)) folder = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("open_gate")) scan_en = 1'b1;
    file = $fopen({folder, "/peaks.txt"}, "r");
    for (int i = 0; i < 12; i++) begin
      code = $fscanf(file, "%d %d %d %d", peak_table[i][0], peak_table[i][1], peak_table[i][2], peak_table[i][3]);
    end
    $fclose(file);
    file = $fopen({folder, "/sss.txt"}, "r");
    for (int i = 0; i < 64; i++) begin
      code = $fscanf(file, "%d %d %d", sss_table[i][0], sss_table[i][1], sss_table[i][2]);
    end
    $fclose(file);
    file = $fopen({folder, "/crs.txt"}, "r");
    for (int i = 0; i < 64; i++) begin
      code = $fscanf(file, "%d %d %d", crs_table[i][0], crs_table[i][1], crs_table[i][2]);
    end
    $fclose(file);
    report_file = $fopen({folder, "/reports.txt"}, "w");
    fft_file = $fopen({folder, "/fft.txt"}, "w");
    sss_file = $fopen({folder, "/sss_log.txt"}, "w");
    crs_file = $fopen({folder, "/crs_log.txt"}, "w");
    command_file = $fopen({folder, "/command_log.txt"}, "w");

    repeat (5) @(negedge clk);
    reset = 1'b0;

    program_file = $fopen({folder, "/program.txt"}, "r");
    while ($fscanf(program_file, "%d %d %d %d", time_value, kind, argument, value) == 4) begin
      while (sample_time < 24'(time_value) || (sample_time == 24'(time_value) && phase < SAMPLE_CYCLES / 2)) begin
        @(negedge clk);
        if ($urandom % 3000 == 0) begin
          context_access(1'b0, 9'($urandom % 512), 32'd0);
        end
      end
      case (kind)
        1: cfg_search = 32'(value);
        2: cfg_detect = 32'(value);
        3: cfg_measure = 32'(value);
        4: begin
          if (sample_time != 24'(time_value)) fail("command issued late");
          cmd_word = 32'(value);
          cmd_valid = 1'b1;
          @(negedge clk);
          cmd_valid = 1'b0;
        end
        5: context_access(1'b1, 9'(argument), 32'(value));
        7: begin
          // Core reset in the middle of a measurement, a command in the
          // first cycle after it and a context read during the clearing.
          cfg_measure = 32'd0;
          cmd_word = 32'(value);
          cmd_valid = 1'b1;
          @(negedge clk);
          cmd_valid = 1'b0;
          while (!armed) @(negedge clk);
          repeat (1000) @(negedge clk);
          reset = 1'b1;
          repeat (4) @(negedge clk);
          reset = 1'b0;
          cmd_word = 32'(2 | (10 << 8));
          cmd_valid = 1'b1;
          @(negedge clk);
          cmd_valid = 1'b0;
          if (status[0] != 1'b1) fail("command after reset not taken");
          context_access(1'b0, 9'(4 * 8), 32'd0);
          if (read_value != 32'd0) fail("context not cleared by the reset");
          while (status[0]) @(negedge clk);
          cmd_word = 32'(2 | (4 << 8) | (6 << 14));
          cmd_valid = 1'b1;
          @(negedge clk);
          cmd_valid = 1'b0;
        end
        8: begin
          // Command issued once the scheduler is idle and logged with the
          // reports, events and unit starts of its job
          while (status[0]) @(negedge clk);
          cmd_word = 32'(value);
          cmd_valid = 1'b1;
          @(negedge clk);
          cmd_valid = 1'b0;
          starts = 0;
          seen_events = '0;
          pushed.delete();
          forever begin
            starts += int'(cap_arm) + int'(search_start) + int'(fft_start) + int'(sss_start) + int'(crs_start)
                      + int'(crs_symbol) + int'(crs_finish);
            seen_events |= events;
            if (report_push) pushed.push_back(report_word);
            if (!status[0]) break;
            @(negedge clk);
          end
          $fwrite(command_file, "%08x %0d %02x", cmd_word, starts, seen_events);
          foreach (pushed[i]) $fwrite(command_file, " %016x", pushed[i]);
          $fwrite(command_file, "\n");
        end
        default: begin
        end
      endcase
    end

    idle_cycles = 0;
    while (idle_cycles < 2000) begin
      @(negedge clk);
      idle_cycles = (status[0] || fifo.size() > 0) ? 0 : idle_cycles + 1;
    end
    $fclose(report_file);
    $fclose(fft_file);
    $fclose(sss_file);
    $fclose(crs_file);
    $fclose(command_file);
    $display("bench finished at sample %0d with %0d errors", sample_time, errors);
    if (stray_acks > 0) $display("context port: %0d acknowledges without an open request", stray_acks);
    $display("level-1 gate enable low in %0d cycles of a job, %0d of them waiting for an event", shut_cycles,
             event_cycles);
    if (errors > 0) $fatal(1, "bench errors");
    $finish;
  end

endmodule
