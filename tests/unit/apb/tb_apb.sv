// Testbench of the APB slave, the register file and the report FIFO.

module tb_apb;

  localparam int CLK_HALF = 470;
  localparam int PCLK_HALF = 5000;
  localparam int HANG_LIMIT = 400;        // pclk cycles

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] COMMAND       = 12'h008;
  localparam logic [11:0] STATUS        = 12'h00C;
  localparam logic [11:0] REPORT_LEVEL  = 12'h010;
  localparam logic [11:0] INT_STATUS    = 12'h014;
  localparam logic [11:0] INT_ENABLE    = 12'h018;
  localparam logic [11:0] CFG_SEARCH    = 12'h020;
  localparam logic [11:0] CFG_DETECT    = 12'h024;
  localparam logic [11:0] CFG_MEASURE   = 12'h028;
  localparam logic [11:0] CFO_STEP      = 12'h02C;
  localparam logic [11:0] COUNT_JOBS    = 12'h030;
  localparam logic [11:0] COUNT_REPORTS = 12'h034;
  localparam logic [11:0] COUNT_REFUSED = 12'h038;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic clk_run = 1'b1;

  // A stop takes effect at the next half period and leaves clk low.
  always #CLK_HALF clk = clk_run ? ~clk : 1'b0;

  initial begin
    #1234;
    forever #PCLK_HALF pclk = ~pclk;
  end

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

  // DEVICE UNDER TEST
  logic        scan_en = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  logic [15:0] cfg_cfo_step;
  logic        cmd_valid;
  logic [31:0] cmd_word;
  logic [31:0] cfg_search;
  logic [31:0] cfg_detect;
  logic [31:0] cfg_measure;
  logic [31:0] sched_status = '0;
  logic [7:0]  sched_events = '0;
  logic        ctx_req;
  logic        ctx_write;
  logic [8:0]  ctx_addr;
  logic [31:0] ctx_wdata;
  logic        ctx_ack = 1'b0;
  logic [31:0] ctx_rdata = '0;
  logic        irq;

  logic        report_push = 1'b0;
  logic [63:0] report_word = '0;
  logic        report_full;
  logic [3:0]  report_level;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;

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

  // RESULTS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%08x, expected 0x%08x", what, seen, wanted));
    end
  endtask

  // APB MASTER
  int last_wait_states;

  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  task automatic apb_finish(output logic [31:0] rdata, output logic error);
    int cycles;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    while (!apb_pready) begin
      @(posedge pclk);
      #1;
      cycles++;
      if (cycles > HANG_LIMIT) begin
        fail("APB transfer hangs");
        $finish;
      end
    end
    last_wait_states = cycles;
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    apb_setup(write, address, data);
    apb_finish(rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, data, rdata, error);
    if (error) begin
      fail($sformatf("write of 0x%03x ends with pslverr", address));
    end
    expect_value("prdata of a write", rdata, '0);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b0, address, '0, rdata, error);
    if (error) begin
      fail($sformatf("read of 0x%03x ends with pslverr", address));
    end
    expect_value($sformatf("register 0x%03x", address), rdata, wanted);
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_transfer(write, address, data, rdata, error);
    if (!error) begin
      fail($sformatf("access of 0x%03x gives no pslverr", address));
    end
    expect_value("prdata of a refused transfer", rdata, '0);
  endtask

  // SCHEDULER STAND-IN
  logic [31:0] context_memory [512];
  int          context_requests [logic [31:0]];
  int          context_writes [logic [31:0]];
  int          ack_delay;
  int          ack_delay_min = 0;
  int          ack_delay_max = 6;
  logic        ctx_busy;
  logic        ctx_ack_last;
  logic        ctx_write_held;
  logic [8:0]  ctx_addr_held;
  logic [31:0] ctx_wdata_held;

  initial begin
    for (int index = 0; index < 512; index++) begin
      context_memory[index] = 32'hC0DE_0000 | index;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      ctx_ack <= 1'b0;
      ctx_busy <= 1'b0;
      ctx_ack_last <= 1'b0;
    end else begin
      ctx_ack <= 1'b0;
      ctx_ack_last <= ctx_ack;
      if (ctx_ack_last && ctx_req) begin
        fail("ctx_req still high in the cycle after ctx_ack");
      end
      if (ctx_req && !ctx_busy && !ctx_ack) begin
        ctx_busy <= 1'b1;
        ack_delay <= $urandom_range(ack_delay_min, ack_delay_max);
        ctx_write_held <= ctx_write;
        ctx_addr_held <= ctx_addr;
        ctx_wdata_held <= ctx_wdata;
        if (ctx_write) begin
          context_requests[ctx_wdata] = context_requests.exists(ctx_wdata) ? context_requests[ctx_wdata] + 1 : 1;
        end
      end else if (ctx_busy) begin
        if (!ctx_req || ctx_write != ctx_write_held || ctx_addr != ctx_addr_held || ctx_wdata != ctx_wdata_held) begin
          fail("context request changed before its acknowledge");
        end
        if (ack_delay == 0) begin
          ctx_busy <= 1'b0;
          ctx_ack <= 1'b1;
          if (ctx_write) begin
            context_memory[ctx_addr] <= ctx_wdata;
            context_writes[ctx_wdata] = context_writes.exists(ctx_wdata) ? context_writes[ctx_wdata] + 1 : 1;
          end else begin
            ctx_rdata <= context_memory[ctx_addr];
          end
        end else begin
          ack_delay <= ack_delay - 1;
        end
      end
    end
  end

  task automatic pulse_events(input logic [7:0] events);
    @(posedge clk);
    #1;
    sched_events = events;
    @(posedge clk);
    #1;
    sched_events = '0;
  endtask

  // Drives an event in the cycle in which the register file performs a
  // transfer: two synchronizer stages and a capture after the request rises.
  task automatic event_in_execute(input logic [7:0] events);
    @(posedge bridge_req);
    repeat (3) @(posedge clk);
    #1;
    sched_events = events;
    @(posedge clk);
    #1;
    sched_events = '0;
  endtask

  // REPORT SOURCE AND SINK
  logic [63:0] reports_pending [$];
  logic [63:0] reports_expected [$];
  logic        ready_random = 1'b0;
  int          reports_received = 0;

  always @(negedge clk) begin
    report_push = !core_reset && (reports_pending.size() != 0) && !report_full;
    report_word = (reports_pending.size() != 0) ? reports_pending[0] : '0;
    if (ready_random) begin
      rpt_ready = ($urandom_range(0, 2) != 0);
    end
  end

  always @(posedge clk) begin
    if (report_push) begin
      reports_expected.push_back(reports_pending.pop_front());
    end
    if (rpt_valid && rpt_ready) begin
      reports_received++;
      if (reports_expected.size() == 0) begin
        fail("a report leaves that was never pushed");
      end else begin
        if (rpt_data !== reports_expected[0]) begin
          fail($sformatf("report 0x%016x, expected 0x%016x", rpt_data, reports_expected[0]));
        end
        void'(reports_expected.pop_front());
      end
    end
  end

  // MONITORS
  logic started = 1'b0;
  int cmd_pulses = 0;
  logic [31:0] cmd_last;

  logic core_reset_last = 1'b0;

  always @(posedge clk) begin
    core_reset_last <= core_reset;
    if (core_reset) begin
      if (rpt_valid) begin
        fail("rpt_valid high during the core reset");
      end
      if (core_reset_last && (cmd_valid || ctx_req)) begin
        fail("command or context request during the core reset");
      end
    end
    if (core_reset_flag && (bridge_ack || ctx_req || cmd_valid)) begin
      fail("the register file serves a transfer while core_reset_flag is high");
    end
    if (cmd_valid) begin
      cmd_pulses++;
      cmd_last = cmd_word;
    end
    if (started && report_level > 4'd8) begin
      fail("report level above 8");
    end
  end

  always @(posedge pclk) begin
    if (apb_reset && apb_pready) begin
      fail("apb_pready high during the APB reset");
    end
  end

  // RESET CONTROL
  task automatic core_reset_pulse(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_end();
    @(negedge core_reset);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Runs one transfer from the given cycle after the APB reset tail while clk
  // is stopped, and starts clk again after the given number of pclk cycles.
  // Early is set if the transfer ends before then.
  task automatic transfer_with_clk_stopped(input logic write, input logic [11:0] address,
                                           input logic [31:0] data, input int lag, input int restart,
                                           output logic [31:0] rdata, output logic error,
                                           output logic early);
    early = 1'b0;
    @(negedge apb_reset);
    repeat (lag) @(posedge pclk);
    #1;
    fork
      begin
        apb_setup(write, address, data);
        apb_finish(rdata, error);
      end
      begin
        repeat (restart) begin
          @(posedge pclk);
          #1;
          early = early | apb_pready;
        end
        clk_run = 1'b1;
      end
    join
  endtask

  task automatic context_write_tagged(input logic [8:0] word, input logic [31:0] tag,
                                      output logic error);
    logic [31:0] rdata;
    apb_transfer(1'b1, 12'h800 | {1'b0, word, 2'b00}, tag, rdata, error);
  endtask

  function automatic int count_of(input int table_value [logic [31:0]], input logic [31:0] tag);
    return table_value.exists(tag) ? table_value[tag] : 0;
  endfunction

  // TESTS
  task automatic test_reset_values();
    apb_check(ID, 32'h4E43_5301);
    apb_check(CONTROL, '0);
    apb_check(COMMAND, '0);
    apb_check(STATUS, '0);
    apb_check(REPORT_LEVEL, '0);
    apb_check(INT_STATUS, '0);
    apb_check(INT_ENABLE, '0);
    apb_check(CFG_SEARCH, '0);
    apb_check(CFG_DETECT, '0);
    apb_check(CFG_MEASURE, '0);
    apb_check(CFO_STEP, '0);
    apb_check(COUNT_JOBS, '0);
    apb_check(COUNT_REPORTS, '0);
    apb_check(COUNT_REFUSED, '0);
    if (irq !== 1'b0 || cmd_valid !== 1'b0 || ctx_req !== 1'b0 || rpt_valid !== 1'b0) begin
      fail("a control output is not low after reset");
    end
  endtask

  task automatic test_back_to_back();
    logic [31:0] rdata;
    logic error;
    @(posedge pclk);
    #1;
    apb_setup(1'b1, CFG_MEASURE, 32'h0000_00A5);
    apb_finish(rdata, error);
    apb_setup(1'b0, CFG_MEASURE, '0);
    apb_finish(rdata, error);
    if (error || rdata != 32'h0000_00A5) fail("back-to-back read fails");
    $display("register read directly after a write: %0d wait states", last_wait_states);
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int round = 0; round < 4; round++) begin
      value = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : $urandom;
      apb_write(CFG_SEARCH, value);
      apb_write(CFG_DETECT, ~value);
      apb_write(CFG_MEASURE, value ^ 32'h5A5A_5A5A);
      apb_write(CFO_STEP, value);
      apb_write(INT_ENABLE, value);
      apb_write(CONTROL, value & 32'h1);
      apb_check(CFG_SEARCH, value & 32'h001F_FFFF);
      apb_check(CFG_DETECT, ~value & 32'h0000_00FF);
      apb_check(CFG_MEASURE, value ^ 32'h5A5A_5A5A);
      apb_check(CFO_STEP, value & 32'h0000_FFFF);
      apb_check(INT_ENABLE, value & 32'h0000_00FF);
      apb_check(CONTROL, value & 32'h1);
      expect_value("cfg_search", cfg_search, value & 32'h001F_FFFF);
      expect_value("cfg_detect", cfg_detect, ~value & 32'h0000_00FF);
      expect_value("cfg_measure", cfg_measure, value ^ 32'h5A5A_5A5A);
      expect_value("cfg_cfo_step", {16'd0, cfg_cfo_step}, value & 32'h0000_FFFF);
    end
    apb_write(INT_ENABLE, '0);
    apb_write(CONTROL, '0);

    // scheduler status
    sched_status = 32'hA5A5_0F0F;
    apb_check(STATUS, 32'hA5A5_0F0F);
    sched_status = '0;
    apb_check(STATUS, '0);
  endtask

  task automatic test_errors();
    logic [31:0] previous;
    apb_write(CFG_SEARCH, 32'h0000_1234);
    apb_expect_error(1'b1, ID, 32'h1);
    apb_expect_error(1'b1, STATUS, 32'h1);
    apb_expect_error(1'b1, REPORT_LEVEL, 32'h1);
    apb_expect_error(1'b1, COUNT_JOBS, 32'h1);
    apb_expect_error(1'b1, COUNT_REPORTS, 32'h1);
    apb_expect_error(1'b1, COUNT_REFUSED, 32'h1);
    apb_expect_error(1'b0, 12'h01C, '0);
    apb_expect_error(1'b1, 12'h01C, 32'hFFFF_FFFF);
    apb_expect_error(1'b0, 12'h03C, '0);
    apb_expect_error(1'b0, 12'h400, '0);
    apb_expect_error(1'b1, 12'h7FC, 32'hFFFF_FFFF);
    apb_expect_error(1'b0, 12'h002, '0);
    apb_expect_error(1'b0, 12'h021, '0);
    apb_expect_error(1'b1, 12'h022, 32'hFFFF_FFFF);
    previous = context_memory[3];
    apb_expect_error(1'b1, 12'h80E, 32'hDEAD_BEEF);
    expect_value("context word after an unaligned write", context_memory[3], previous);
    apb_check(CFG_SEARCH, 32'h0000_1234);
    apb_check(ID, 32'h4E43_5301);
  endtask

  task automatic test_command();
    int pulses_before;
    pulses_before = cmd_pulses;
    apb_write(COMMAND, 32'hFFFF_FFFF);
    repeat (2) @(posedge clk);
    if (cmd_pulses != pulses_before + 1) begin
      fail($sformatf("%0d command pulses for one write", cmd_pulses - pulses_before));
    end
    // Bits 7:3 and 31:21 are reserved: neither kept, passed on nor read back.
    expect_value("cmd_word", cmd_last, 32'h001F_FF07);
    apb_check(COMMAND, 32'h001F_FF07);
    apb_write(COMMAND, 32'h0000_00F8);
    expect_value("cmd_word", cmd_last, 32'h0000_0000);
    apb_check(COMMAND, 32'h0000_0000);
    apb_write(COMMAND, 32'h0004_0101);
    expect_value("cmd_word", cmd_last, 32'h0004_0101);
    if (cmd_pulses != pulses_before + 3) begin
      fail("third command gives no single pulse");
    end
    // a read issues nothing
    apb_check(COMMAND, 32'h0004_0101);
    if (cmd_pulses != pulses_before + 3) begin
      fail("a read of COMMAND issues a command");
    end
  endtask

  task automatic test_interrupts();
    logic [7:0] event_bits;
    apb_write(INT_STATUS, 32'hFF);
    apb_check(INT_STATUS, '0);
    pulse_events(8'h81);
    apb_check(INT_STATUS, 32'h81);
    if (irq !== 1'b0) fail("irq with every enable low");
    apb_write(INT_ENABLE, 32'h01);
    if (irq !== 1'b0) fail("irq with CONTROL.irq_enable low");
    apb_write(CONTROL, 32'h1);
    repeat (3) @(posedge clk);
    if (irq !== 1'b1) fail("no irq for an enabled status bit");
    apb_write(INT_STATUS, 32'h01);
    repeat (3) @(posedge clk);
    if (irq !== 1'b0) fail("irq stays high after its status bit is cleared");
    apb_check(INT_STATUS, 32'h80);
    apb_write(INT_ENABLE, 32'h80);
    repeat (3) @(posedge clk);
    if (irq !== 1'b1) fail("no irq for bit 7");
    apb_write(INT_STATUS, 32'h80);
    repeat (3) @(posedge clk);
    if (irq !== 1'b0) fail("irq stays high after bit 7 is cleared");

    // an event alone, with the register port quiet
    wait_pclk(10);
    pulse_events(8'h80);
    repeat (2) @(posedge clk);
    #1;
    if (irq !== 1'b1) fail("no irq after an enabled event");
    apb_write(INT_STATUS, 32'h80);

    // clear and set of one bit in one cycle
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      event_bits = 8'(1 << bit_index);
      fork
        begin
          apb_write(INT_STATUS, 32'hFF);
        end
        begin
          event_in_execute(event_bits);
        end
      join
      apb_check(INT_STATUS, 32'(1 << bit_index));
      apb_write(INT_STATUS, 32'hFF);
    end

    // read and set in one cycle
    fork
      begin
        apb_check(INT_STATUS, 32'h0);
      end
      begin
        event_in_execute(8'h04);
      end
    join
    apb_check(INT_STATUS, 32'h04);
    apb_write(INT_STATUS, 32'hFF);
    apb_write(INT_ENABLE, '0);
    apb_write(CONTROL, '0);
  endtask

  task automatic test_counters();
    apb_write(CONTROL, 32'h2);
    apb_check(COUNT_JOBS, 0);
    repeat (5) pulse_events(8'h01);
    repeat (3) pulse_events(8'h02);
    repeat (2) pulse_events(8'h04);
    pulse_events(8'h07);
    apb_check(COUNT_JOBS, 6);
    apb_check(COUNT_REPORTS, 4);
    apb_check(COUNT_REFUSED, 3);
    apb_check(CONTROL, 0);

    // clear and count in one cycle
    fork
      begin
        apb_write(CONTROL, 32'h2);
      end
      begin
        event_in_execute(8'h03);
      end
    join
    apb_check(COUNT_JOBS, 1);
    apb_check(COUNT_REPORTS, 1);
    apb_check(COUNT_REFUSED, 0);
    apb_write(INT_STATUS, 32'hFF);
  endtask

  task automatic test_context();
    logic [31:0] expected [512];
    logic [8:0] word;
    for (int index = 0; index < 512; index++) begin
      expected[index] = context_memory[index];
    end
    for (int access = 0; access < 40; access++) begin
      word = 9'($urandom_range(0, 511));
      if ($urandom_range(0, 1) == 1) begin
        expected[word] = $urandom;
        apb_write(12'h800 | {1'b0, word, 2'b00}, expected[word]);
      end else begin
        apb_check(12'h800 | {1'b0, word, 2'b00}, expected[word]);
      end
    end
    apb_write(12'h800, 32'h1111_0000);
    apb_write(12'hFFC, 32'h2222_01FF);
    apb_check(12'h800, 32'h1111_0000);
    apb_check(12'hFFC, 32'h2222_01FF);
    expect_value("context word 511", context_memory[511], 32'h2222_01FF);
  endtask

  task automatic test_fifo();
    logic [63:0] word;
    int received_before;
    rpt_ready = 1'b0;
    for (int index = 0; index < 12; index++) begin
      word = {$urandom, $urandom};
      reports_pending.push_back(word);
    end
    repeat (30) @(posedge clk);
    #1;
    if (report_level != 4'd8 || !report_full) fail("FIFO not full with eight words held");
    if (reports_pending.size() != 4) fail("back-pressure does not hold the source");
    apb_check(REPORT_LEVEL, 32'd8);
    if (reports_pending.size() != 4) fail("a push was taken while full");

    // one pop at a time
    @(posedge clk);
    #1;
    rpt_ready = 1'b1;
    @(posedge clk);
    #1;
    rpt_ready = 1'b0;
    if (report_level != 4'd7 && report_level != 4'd8) fail("level after one pop");
    ready_random = 1'b1;
    wait (reports_pending.size() == 0 && reports_expected.size() == 0);
    ready_random = 1'b0;
    rpt_ready = 1'b0;
    @(posedge clk);
    #1;
    if (rpt_valid || report_level != 0) fail("FIFO not empty after draining");
    apb_check(REPORT_LEVEL, 32'd0);

    // a word pushed in every cycle while the sink takes one in every cycle
    received_before = reports_received;
    rpt_ready = 1'b1;
    for (int index = 0; index < 20; index++) begin
      reports_pending.push_back({$urandom, $urandom});
    end
    wait (reports_pending.size() == 0 && reports_expected.size() == 0);
    @(posedge clk);
    #1;
    rpt_ready = 1'b0;
    if (reports_received != received_before + 20) fail("the report stream lost words");
  endtask

  task automatic test_fifo_reset();
    rpt_ready = 1'b0;
    for (int index = 0; index < 5; index++) begin
      reports_pending.push_back({32'hBAD0_0000, index});
    end
    repeat (10) @(posedge clk);
    #1;
    if (report_level != 4'd5) fail("FIFO holds not five words before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge core_reset);
    #1;
    rpt_ready = 1'b1;
    reports_expected.delete();
    #3000;
    rst_n = 1'b1;
    wait_core_reset_end();
    repeat (5) @(posedge clk);
    #1;
    if (rpt_valid || report_level != 0) fail("FIFO not empty after the core reset");
    rpt_ready = 1'b0;
    wait_pclk(10);
  endtask

  task automatic test_core_reset_sweep();
    logic error;
    logic lost;
    logic [31:0] tag;
    logic [31:0] rdata;
    logic [8:0] word;
    int served;
    int served_before_end;
    int delay;
    for (int step = 0; step < 70; step++) begin
      apb_write(CFG_SEARCH, 32'h0000_0777);
      tag = 32'hA000_0000 | step;
      lost = 1'b0;
      delay = 1000 + step * 911;
      word = 9'(step);
      fork
        begin
          context_write_tagged(word, tag, error);
        end
        begin
          #(delay);
          core_reset_pulse(3760);
        end
        begin
          #(delay);
          @(posedge core_reset);
          lost = bridge_req & ~bridge_ack;
          @(negedge core_reset);
          served_before_end = count_of(context_requests, tag);
        end
      join
      served = count_of(context_writes, tag);
      if (count_of(context_requests, tag) > 1) fail($sformatf("step %0d: a transfer is served twice", step));
      if (lost && !error) fail($sformatf("step %0d: a transfer lost by the core reset ends without pslverr", step));
      if (!error && served != 1) fail($sformatf("step %0d: a completed write was applied %0d times", step, served));
      if (error && count_of(context_requests, tag) != served_before_end) begin
        fail($sformatf("step %0d: a transfer ended with pslverr is served after the core reset", step));
      end
      wait_pclk(12);
      apb_check(CFG_SEARCH, 32'h0);
      apb_write(CFG_MEASURE, tag);
      apb_check(CFG_MEASURE, tag);
      apb_transfer(1'b0, 12'h800 | {1'b0, 9'(step), 2'b00}, '0, rdata, error);
      if (error) fail($sformatf("step %0d: context read after the reset fails", step));
    end
  endtask

  // A short core reset at every point of an open register write. A write that
  // ends with pslverr must leave the register at its reset value.
  task automatic test_core_reset_register_sweep();
    logic error;
    logic [31:0] rdata;
    logic [31:0] value;
    int delay;
    int refused;
    refused = 0;
    for (int step = 0; step < 70; step++) begin
      value = 32'h0001_0000 | step;
      delay = 500 + step * 877;
      fork
        begin
          apb_transfer(1'b1, CFG_SEARCH, value, rdata, error);
        end
        begin
          #(delay);
          core_reset_pulse(3760);
        end
      join
      wait_pclk(12);
      if (error) begin
        refused++;
        apb_check(CFG_SEARCH, 32'h0);
      end else begin
        apb_transfer(1'b0, CFG_SEARCH, '0, rdata, error);
        if (error || (rdata != 32'h0 && rdata != value)) begin
          fail($sformatf("step %0d: CFG_SEARCH reads 0x%08x after a served write", step, rdata));
        end
      end
      apb_write(CFG_SEARCH, 32'h0);
    end
    $display("core reset during a register write: %0d of 70 writes refused", refused);
  endtask

  task automatic test_core_reset_long();
    logic error;
    logic [31:0] rdata;
    logic [31:0] tag;
    rst_n = 1'b0;
    wait_pclk(6);
    for (int index = 0; index < 4; index++) begin
      tag = 32'hB000_0000 | index;
      context_write_tagged(9'(20 + index), tag, error);
      if (!error) fail("a transfer during the core reset ends without pslverr");
      if (count_of(context_requests, tag) != 0) fail("a transfer during the core reset has an effect");
      apb_transfer(1'b0, ID, '0, rdata, error);
      if (!error) fail("a read during the core reset ends without pslverr");
    end
    rst_n = 1'b1;
  endtask

  // The transfer in the first pclk cycle after the core reset may be refused,
  // and one whose access phase starts 7 cycles after the reset must be served.
  task automatic test_first_access_after_core_reset(input int length_ps);
    logic error;
    logic [31:0] rdata;
    logic [31:0] tag;
    int early_refused;
    early_refused = 0;
    for (int step = 0; step < 16; step++) begin
      tag = 32'hC000_0000 | (length_ps << 8) | step;
      #(step * 631);
      core_reset_pulse(length_ps);
      wait_core_reset_end();
      @(posedge pclk);
      #1;
      apb_setup(1'b1, 12'h800 | {1'b0, 9'(40 + step), 2'b00}, tag);
      apb_finish(rdata, error);
      if (error) begin
        early_refused++;
        if (count_of(context_requests, tag) != 0) fail("a refused first access has an effect");
      end else if (count_of(context_writes, tag) != 1) begin
        fail("a served first access is not applied once");
      end
      wait_pclk(20);
      core_reset_pulse(length_ps);
      wait_core_reset_end();
      wait_pclk(6);
      #1;
      apb_setup(1'b0, ID, '0);
      apb_finish(rdata, error);
      if (error || rdata != 32'h4E43_5301) fail("an access 7 cycles after the core reset is not served");
      wait_pclk(20);
    end
    $display("core reset of %0d ps: %0d of 16 first accesses refused", length_ps, early_refused);
  endtask

  task automatic test_apb_reset_sweep();
    logic error;
    logic [31:0] rdata;
    logic [31:0] tag;
    logic [8:0] word;
    logic raised;
    int delay;
    apb_write(CFG_DETECT, 32'h55);
    for (int step = 0; step < 40; step++) begin
      tag = 32'hD000_0000 | step;
      raised = 1'b0;
      delay = 3000 + step * 1733;
      word = 9'(100 + step);
      fork
        begin
          @(posedge pclk);
          #1;
          apb_setup(1'b1, 12'h800 | {1'b0, word, 2'b00}, tag);
          @(posedge pclk);
          #1;
          apb_penable = 1'b1;
        end
        begin
          #(delay);
          presetn = 1'b0;
          raised = bridge_req;
          #1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          wait_pclk(4);
          #1;
          presetn = 1'b1;
        end
      join
      raised = raised | (count_of(context_requests, tag) != 0);

      // held access in the first cycle after the reset tail
      apb_setup(1'b0, CFG_DETECT, '0);
      apb_penable = 1'b1;
      @(negedge apb_reset);
      #1;
      apb_finish(rdata, error);
      if (error || rdata != 32'h55) fail($sformatf("step %0d: first access after the APB reset fails", step));
      if (count_of(context_requests, tag) > 1) fail($sformatf("step %0d: a transfer is served twice", step));
      if (raised && count_of(context_writes, tag) != 1) fail($sformatf("step %0d: a raised request is not served", step));
      apb_check(12'h800 | {1'b0, 9'(100 + step), 2'b00}, raised ? tag : context_memory[100 + step]);
    end

    // an APB reset while the scheduler holds a context request
    ack_delay_min = 150;
    ack_delay_max = 250;
    for (int step = 0; step < 4; step++) begin
      tag = 32'hE000_0000 | step;
      word = 9'(200 + step);
      @(posedge pclk);
      #1;
      apb_setup(1'b1, 12'h800 | {1'b0, word, 2'b00}, tag);
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      wait (ctx_req);
      #(step * 9000);
      presetn = 1'b0;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_pclk(4);
      #1;
      presetn = 1'b1;
      @(negedge apb_reset);
      #1;
      apb_setup(1'b0, CFG_DETECT, '0);
      apb_finish(rdata, error);
      if (error || rdata != 32'h55) fail("first access after an APB reset gets another transfer's answer");
      if (count_of(context_writes, tag) != 1) fail("a context write held by the scheduler is not applied once");
    end
    ack_delay_min = 0;
    ack_delay_max = 6;

    // setup phase in the first cycle after the reset tail
    presetn = 1'b0;
    wait_pclk(4);
    #1;
    presetn = 1'b1;
    @(negedge apb_reset);
    #1;
    apb_setup(1'b0, CFG_DETECT, '0);
    apb_finish(rdata, error);
    if (error || rdata != 32'h55) fail("setup in the first cycle after the APB reset fails");
    $display("register read with its setup phase in the first cycle after the APB reset tail: %0d wait states", last_wait_states);
  endtask

  // clk stops at points around the end of a read of ID and the APB side is
  // reset. A stop with bridge_ack still high leaves the read's acknowledge
  // standing, and the first transfer after the reset must not take it.
  task automatic test_apb_reset_clk_stopped(input logic write);
    logic error;
    logic early;
    logic [31:0] rdata;
    logic [31:0] measure;
    int step;
    int held;
    step = 0;
    held = 0;
    for (int lag = 0; lag < 3; lag += 2) begin
      for (int point = 0; point < 12; point++) begin
        measure = 32'h6000_0000 | step;
        apb_write(CFG_SEARCH, '0);
        apb_write(CFG_MEASURE, measure);
        fork
          begin
            apb_check(ID, 32'h4E43_5301);
          end
          begin
            @(posedge bridge_ack);
            #(point * 3301);
            clk_run = 1'b0;
            #(2 * CLK_HALF);
          end
        join
        if (bridge_ack) held++;

        presetn = 1'b0;
        wait_pclk(4 + step % 5);
        #1;
        presetn = 1'b1;
        transfer_with_clk_stopped(write, write ? CFG_SEARCH : CFG_MEASURE, 32'h0000_1234,
                                  lag, 10 + (step * 7) % 41, rdata, error, early);
        if (early) fail($sformatf("step %0d: the first transfer after the APB reset ends while clk is stopped", step));
        if (error) fail($sformatf("step %0d: the first transfer after the APB reset ends with pslverr", step));
        if (write) begin
          if (rdata !== '0) fail($sformatf("step %0d: the write after the APB reset ends with prdata 0x%08x", step, rdata));
          apb_transfer(1'b0, CFG_SEARCH, '0, rdata, error);
          if (error || rdata !== 32'h0000_1234) begin
            fail($sformatf("step %0d: CFG_SEARCH reads 0x%08x after the write", step, rdata));
          end
        end else if (rdata !== measure) begin
          fail($sformatf("step %0d: the read after the APB reset returns 0x%08x, expected 0x%08x", step, rdata, measure));
        end
        step++;
      end
    end
    if (write) begin
      $display("register write after an APB reset with clk stopped: %0d of %0d stops with bridge_ack high", held, step);
    end else begin
      $display("register read after an APB reset with clk stopped: %0d of %0d stops with bridge_ack high", held, step);
    end
  endtask

  // clk stops while the register file executes a write of CFG_DETECT, and the
  // APB reset cuts that write. The cut write may land or not, but the read
  // after the reset must return CFG_MEASURE.
  task automatic test_apb_reset_cut_write();
    logic error;
    logic early;
    logic [31:0] rdata;
    logic [31:0] measure;
    int taken;
    int landed;
    taken = 0;
    landed = 0;
    for (int step = 0; step < 20; step++) begin
      measure = 32'h7000_0000 | step;
      apb_write(CFG_DETECT, 32'h55);
      apb_write(CFG_MEASURE, measure);
      fork
        begin
          @(posedge pclk);
          #1;
          apb_setup(1'b1, CFG_DETECT, 32'hAA);
          @(posedge pclk);
          #1;
          apb_penable = 1'b1;
        end
        begin
          @(posedge bridge_req);
          #(step * 263);
          clk_run = 1'b0;
          #(2 * CLK_HALF);
          if (u_regs.execute) taken++;
          presetn = 1'b0;
          #1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          wait_pclk(4 + step % 5);
          #1;
          presetn = 1'b1;
        end
      join

      transfer_with_clk_stopped(1'b0, CFG_MEASURE, '0, step % 3, 10 + (step * 11) % 41,
                                rdata, error, early);
      if (early) fail($sformatf("step %0d: the read after the APB reset ends while clk is stopped", step));
      if (error || rdata !== measure) begin
        fail($sformatf("step %0d: the read after the APB reset returns 0x%08x, expected 0x%08x", step, rdata, measure));
      end
      apb_transfer(1'b0, CFG_DETECT, '0, rdata, error);
      if (error || (rdata !== 32'h55 && rdata !== 32'hAA)) begin
        fail($sformatf("step %0d: CFG_DETECT reads 0x%08x after the cut write", step, rdata));
      end
      if (rdata === 32'hAA) landed++;
    end
    $display("register write cut by an APB reset with clk stopped: %0d of 20 stops in execute, %0d cut writes landed",
             taken, landed);
  endtask

  initial begin
    #(400_000_000);
    fail("the bench does not finish");
    $finish;
  end

  initial begin

    #50_000;
    presetn = 1'b1;
    #7000;
    rst_n = 1'b1;
    wait_pclk(10);
    started = 1'b1;

    test_reset_values();
    apb_write(CFG_MEASURE, 32'h1);
    $display("register transfer with the core idle: %0d wait states", last_wait_states);
    test_back_to_back();
    test_read_write();
    test_errors();
    test_command();
    test_interrupts();
    test_counters();
    test_context();
    test_fifo();
    test_fifo_reset();
    test_core_reset_sweep();
    test_core_reset_register_sweep();
    test_core_reset_long();
    wait_pclk(10);
    test_first_access_after_core_reset(3760);
    test_first_access_after_core_reset(40000);
    test_apb_reset_sweep();
    test_apb_reset_clk_stopped(1'b1);
    test_apb_reset_clk_stopped(1'b0);
    test_apb_reset_cut_write();

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
