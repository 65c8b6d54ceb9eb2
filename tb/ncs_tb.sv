// Self-checking top-level testbench of the neighbor-cell search engine.
`timescale 1ns/1ps

module ncs_tb;

  localparam int SAMPLE_WORDS  = 65536;
  localparam int PROGRAM_WORDS = 8192;
  localparam int REPORT_WORDS  = 1024;
  localparam int APB_TIMEOUT   = 500;      // pclk cycles
  localparam int DRAIN_CYCLES  = 200000;   // clk cycles allowed after the last sample

  // PROGRAM OPERATIONS
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_WRITE        = 8'h01;
  localparam logic [7:0] OP_READ         = 8'h02;
  localparam logic [7:0] OP_STREAM       = 8'h03;
  localparam logic [7:0] OP_REPORTS      = 8'h04;
  localparam logic [7:0] OP_FIGURE       = 8'h05;
  localparam logic [7:0] OP_RATE         = 8'h06;
  localparam logic [7:0] OP_SPACING      = 8'h07;
  localparam logic [7:0] OP_READY        = 8'h08;
  localparam logic [7:0] OP_IRQ          = 8'h09;
  localparam logic [7:0] OP_WAIT_IRQ     = 8'h0A;
  localparam logic [7:0] OP_CYCLES       = 8'h0B;
  localparam logic [7:0] OP_PCLK_CYCLES  = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET   = 8'h0D;
  localparam logic [7:0] OP_APB_RESET    = 8'h0E;
  localparam logic [7:0] OP_START        = 8'h0F;
  localparam logic [7:0] OP_JOIN         = 8'h10;
  localparam logic [7:0] OP_QUIET        = 8'h11;
  localparam logic [7:0] OP_POLL         = 8'h12;
  localparam logic [7:0] OP_WRITE_ERROR  = 8'h13;
  localparam logic [7:0] OP_READ_ERROR   = 8'h14;
  localparam logic [7:0] OP_RUN          = 8'h15;
  localparam logic [7:0] OP_WRITE_ANY    = 8'h16;
  localparam logic [7:0] OP_READ_AFTER   = 8'h17;
  localparam logic [7:0] OP_MARK         = 8'h18;

  // READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // TRANSFER OUTCOMES
  localparam int OUTCOME_OKAY  = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_ANY   = 2;

  // CLOCKS
  real  period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        fe_valid = 1'b0;
  logic [31:0] fe_data = '0;
  logic        fe_subframe = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        irq;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  ncs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_valid    (fe_valid),
    .fe_data     (fe_data),
    .fe_subframe (fe_subframe),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready),
    .irq         (irq),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // CASE FILES
  string       test_name;
  logic [31:0] sample_memory [SAMPLE_WORDS];
  logic [31:0] program_memory [PROGRAM_WORDS];
  logic [63:0] expected_memory [REPORT_WORDS];
  int unsigned sample_length = 1;
  int unsigned subframe_phase = 0;
  int unsigned expected_count = 0;
  int unsigned watchdog_us = 0;

  // RESET MIRRORS
  // Delayed copies of the reset ports tell when each domain is in reset. The
  // design's synchronizers take two edges and its flops clear on the third,
  // which is why outputs are judged from the third edge of a reset.
  logic [2:0] core_reset_pipe = '0;
  logic [2:0] apb_reset_pipe = '0;
  logic       core_in_reset;
  logic       apb_in_reset;

  always @(posedge clk)
    core_reset_pipe <= {core_reset_pipe[1:0], ~rst_n};

  always @(posedge pclk)
    apb_reset_pipe <= {apb_reset_pipe[1:0], ~presetn};

  assign core_in_reset = ~rst_n | (|core_reset_pipe);
  assign apb_in_reset = ~presetn | (|apb_reset_pipe);

  // CYCLE COUNTER
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // SAMPLE STREAMER
  int unsigned sample_index = 0;
  int unsigned sample_limit = 0;
  int unsigned spacing = 40;
  int unsigned sample_wait = 0;

  always @(posedge clk) begin
    fe_valid <= 1'b0;
    if (sample_wait != 0) begin
      sample_wait <= sample_wait - 1;
    end else if (sample_index < sample_limit) begin
      fe_valid <= 1'b1;
      fe_data <= sample_memory[sample_index % sample_length];
      fe_subframe <= ((sample_index + 1920 - subframe_phase) % 1920) == 0;
      sample_index <= sample_index + 1;
      if (spacing != 0)
        sample_wait <= spacing - 1;
      else if (sample_index % 6 == 0)
        sample_wait <= 554;
      else
        sample_wait <= 553;
    end
  end

  // REPORT READY
  int unsigned ready_mode = READY_ALWAYS;
  logic [15:0] ready_lfsr = 16'hACE1;

  always @(posedge clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_ALWAYS: rpt_ready <= 1'b1;
      READY_LOW:    rpt_ready <= 1'b0;
      default:      rpt_ready <= ready_lfsr[0];
    endcase
  end

  // REPORT CHECKER
  int unsigned report_count = 0;
  longint      report_cycle [REPORT_WORDS];
  logic        report_held = 1'b0;
  logic [63:0] report_held_data;

  always @(posedge clk) begin
    if (core_reset_pipe[2] && rpt_valid === 1'b1)
      fail("rpt_valid is high while the core is in reset");

    if (!core_in_reset && rpt_valid === 1'b1 && rpt_ready) begin
      if (report_count >= expected_count) begin
        fail($sformatf("unexpected report %016h", rpt_data));
      end else if (rpt_data !== expected_memory[report_count]) begin
        fail($sformatf("report %0d is %016h, expected %016h", report_count, rpt_data,
                       expected_memory[report_count]));
      end
      if (report_count < REPORT_WORDS)
        report_cycle[report_count] <= cycle;
      report_count <= report_count + 1;
    end

    if (report_held && !core_in_reset && (rpt_valid !== 1'b1 || rpt_data !== report_held_data))
      fail("report changed or withdrawn while it waited for rpt_ready");
    report_held <= !core_in_reset && rpt_valid === 1'b1 && !rpt_ready;
    report_held_data <= rpt_data;

    if (!core_in_reset && $isunknown({rpt_valid, irq}))
      fail("rpt_valid or irq is unknown after reset");
  end

  // APB PROTOCOL CHECKS
  always @(posedge pclk) begin
    if (apb_reset_pipe[1] && apb_pready === 1'b1)
      fail("apb_pready is high while the APB domain is in reset");
    if (!apb_in_reset && apb_psel && apb_penable && $isunknown(apb_pready))
      fail("apb_pready is unknown in a transfer");
  end

  // APB TRANSFERS
  // The master drives and samples on the falling edge of pclk, where the
  // design's outputs are settled, so that no input changes at the edge that
  // samples it. A transfer is abandoned when presetn falls, as the master
  // shares that reset.
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output logic aborted);
    int unsigned waited;

    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        break;
      end
      waited++;
      if (waited >= APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %03h never completed", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string outcome_text(logic error);
    return error ? "an error" : "no error";
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input int outcome);
    logic [31:0] rdata;
    logic error;
    logic aborted;

    apb_transfer(1'b1, address, data, rdata, error, aborted);
    if (outcome != OUTCOME_ANY && error !== (outcome == OUTCOME_ERROR))
      fail($sformatf("write of %08h to %03h ended with %s", data, address, outcome_text(error)));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expect_value,
                          input logic [31:0] mask, input int outcome);
    logic [31:0] rdata;
    logic error;
    logic aborted;

    apb_transfer(1'b0, address, '0, rdata, error, aborted);
    if (outcome != OUTCOME_ANY && error !== (outcome == OUTCOME_ERROR))
      fail($sformatf("read of %03h ended with %s", address, outcome_text(error)));
    else if (!error && (rdata & mask) !== (expect_value & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, rdata,
                     expect_value, mask));
  endtask

  // TRANSFERS RIGHT AFTER A RESET
  // Such a transfer may end with an error and no effect until the reset flag
  // handshake completes, so the check depends on its outcome.
  logic last_write_error = 1'b0;

  task automatic apb_write_any(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic aborted;

    apb_transfer(1'b1, address, data, rdata, last_write_error, aborted);
  endtask

  task automatic apb_read_after(input logic [11:0] address, input logic [31:0] if_written,
                                input logic [31:0] if_refused, input logic [31:0] mask);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    int unsigned tries;

    tries = 0;
    do begin
      apb_transfer(1'b0, address, '0, rdata, error, aborted);
      tries++;
    end while (error && tries < 20);
    if (error)
      fail($sformatf("read of %03h still ends with an error after a reset", address));
    else if ((rdata & mask) !== ((last_write_error ? if_refused : if_written) & mask))
      fail($sformatf("read of %03h gave %08h after a write that ended with %s", address, rdata,
                     outcome_text(last_write_error)));
  endtask

  // BACKGROUND TRANSFER
  logic        background_write;
  logic [11:0] background_address;
  logic [31:0] background_data;
  int          background_outcome;
  logic        background_done = 1'b1;

  task automatic background_transfer();
    logic [31:0] rdata;
    logic error;
    logic aborted;

    apb_transfer(background_write, background_address, background_data, rdata, error, aborted);
    if (!aborted && background_outcome != OUTCOME_ANY && error !== (background_outcome == OUTCOME_ERROR))
      fail($sformatf("transfer to %03h during reset ended with %s", background_address,
                     outcome_text(error)));
    background_done = 1'b1;
  endtask

  // PROGRAM INTERPRETER
  int unsigned pc;
  longint      mark_cycle [8];

  function automatic logic [31:0] next_word();
    next_word = program_memory[pc];
    pc++;
  endfunction

  task automatic stream_to(input int unsigned target);
    if (sample_index > target)
      fail($sformatf("program asks for sample %0d after sample %0d was sent", target, sample_index));
    sample_limit = target;
    wait (sample_index >= target);
  endtask

  task automatic stop_stream();
    sample_limit = sample_index;
  endtask

  // Cycles allowed after the last permitted sample for a condition to arrive
  task automatic wait_reports(input int unsigned count, input int unsigned last_sample);
    longint deadline;

    sample_limit = last_sample;
    deadline = -1;
    while (report_count < count) begin
      @(posedge clk);
      if (deadline < 0 && sample_index >= last_sample)
        deadline = cycle + DRAIN_CYCLES;
      if (deadline >= 0 && cycle > deadline) begin
        fail($sformatf("%0d of %0d reports after sample %0d", report_count, count, last_sample));
        break;
      end
    end
    stop_stream();
  endtask

  task automatic wait_irq(input logic level, input int unsigned last_sample);
    longint deadline;

    sample_limit = last_sample;
    deadline = -1;
    while (irq !== level) begin
      @(posedge clk);
      if (deadline < 0 && sample_index >= last_sample)
        deadline = cycle + DRAIN_CYCLES;
      if (deadline >= 0 && cycle > deadline) begin
        fail($sformatf("irq never became %0d", level));
        break;
      end
    end
    stop_stream();
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] expect_value,
                      input logic [31:0] mask, input int unsigned last_sample);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    int unsigned tries;

    sample_limit = last_sample;
    tries = 0;
    forever begin
      apb_transfer(1'b0, address, '0, rdata, error, aborted);
      if (!error && (rdata & mask) === (expect_value & mask))
        break;
      tries++;
      if (sample_index >= last_sample && tries > 2000) begin
        fail($sformatf("register %03h never reached %08h under mask %08h", address,
                       expect_value, mask));
        break;
      end
    end
    stop_stream();
  endtask

  task automatic quiet(input int unsigned cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (rpt_valid !== 1'b0)
        fail("a report appeared after reset");
      if (irq !== 1'b0)
        fail("irq is high after reset");
    end
  endtask

  // A reset edge can be tied to a sample, so that the edge comes just after
  // that sample and the first sample after a release has time 0.
  task automatic core_reset_level(input logic level, input logic [31:0] after_sample);
    if (after_sample != '1) begin
      if (sample_limit < after_sample)
        sample_limit = after_sample;
      wait (sample_index >= after_sample);
    end
    @(negedge clk);
    rst_n = level;
  endtask

  task automatic apb_reset_level(input logic level);
    @(negedge pclk);
    presetn = level;
  endtask

  function automatic string workload_name(int unsigned code);
    case (code)
      0: return "full_load";
      1: return "measure";
      default: return "idle";
    endcase
  endfunction

  task automatic run_program();
    logic [31:0] word;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] limit;
    logic [31:0] outcome;

    pc = 4;
    forever begin
      word = next_word();
      case (word[31:24])
        OP_END: break;

        OP_WRITE: begin
          data = next_word();
          apb_write(word[11:0], data, OUTCOME_OKAY);
        end

        OP_WRITE_ERROR: begin
          data = next_word();
          apb_write(word[11:0], data, OUTCOME_ERROR);
        end

        OP_READ: begin
          data = next_word();
          mask = next_word();
          apb_read(word[11:0], data, mask, OUTCOME_OKAY);
        end

        OP_READ_ERROR: apb_read(word[11:0], '0, '0, OUTCOME_ERROR);

        OP_STREAM: stream_to(word[23:0]);

        OP_REPORTS: begin
          limit = next_word();
          wait_reports(word[23:0], limit);
        end

        OP_FIGURE: begin
          string edge_name;

          edge_name = word[8] ? "end" : "start";
          $display("FIGURE %s_%s_ns %0d", workload_name(word[7:0]), edge_name,
                   longint'($realtime));
        end

        // Cycles from a mark to a report, in excess of the same for an
        // earlier mark and report, divided by the extra SSS symbols
        OP_RATE: begin
          longint first_span;
          longint second_span;

          first_span = report_cycle[program_memory[pc + 1]] - mark_cycle[program_memory[pc]];
          second_span = report_cycle[program_memory[pc + 3]] - mark_cycle[program_memory[pc + 2]];
          $display("FIGURE sss_symbol_cycles %0d",
                   (second_span - first_span) / longint'(program_memory[pc + 4]));
          pc += 5;
        end

        OP_MARK: mark_cycle[word[2:0]] = cycle;

        OP_RUN: sample_limit = word[23:0];

        OP_WRITE_ANY: begin
          data = next_word();
          apb_write_any(word[11:0], data);
        end

        OP_READ_AFTER: begin
          data = next_word();
          address = next_word();
          mask = next_word();
          apb_read_after(word[11:0], data, address, mask);
        end

        OP_SPACING: spacing = word[23:0];

        OP_READY: ready_mode = word[23:0];

        OP_IRQ: begin
          if (irq !== word[0])
            fail($sformatf("irq is %b, expected %b", irq, word[0]));
        end

        OP_WAIT_IRQ: begin
          limit = next_word();
          wait_irq(word[0], limit);
        end

        OP_CYCLES: repeat (word[23:0]) @(posedge clk);

        OP_PCLK_CYCLES: repeat (word[23:0]) @(posedge pclk);

        OP_CORE_RESET: core_reset_level(word[0], next_word());

        OP_APB_RESET: apb_reset_level(word[0]);

        OP_START: begin
          background_write = word[12];
          background_address = word[11:0];
          background_data = next_word();
          background_outcome = next_word();
          background_done = 1'b0;
          fork
            background_transfer();
          join_none
        end

        OP_JOIN: wait (background_done);

        OP_QUIET: quiet(word[23:0]);

        OP_POLL: begin
          data = next_word();
          mask = next_word();
          limit = next_word();
          poll(word[11:0], data, mask, limit);
        end

        default: begin
          fail($sformatf("unknown program word %08h at %0d", word, pc - 1));
          break;
        end
      endcase
    end
  endtask

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_us != 0);
    #(1000.0 * watchdog_us);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end

    $readmemh($sformatf("tests/cases/%s/samples.hex", test_name), sample_memory);
    $readmemh($sformatf("tests/cases/%s/program.hex", test_name), program_memory);
    $readmemh($sformatf("tests/cases/%s/expected.hex", test_name), expected_memory);
    sample_length = program_memory[0];
    subframe_phase = program_memory[1];
    expected_count = program_memory[2];
    watchdog_us = program_memory[3];
    if (sample_length == 0 || sample_length > SAMPLE_WORDS || expected_count > REPORT_WORDS) begin
      $display("case %s is not readable", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets from time 0, released in turn
    repeat (8) @(posedge clk);
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    run_program();
    wait_reports(expected_count, sample_limit);
    repeat (2000) @(posedge clk);

    if (report_count != expected_count)
      fail($sformatf("%0d reports received, %0d expected", report_count, expected_count));
    $display("run %s: %0d reports, %0d samples, %0d cycles", test_name, report_count,
             sample_index, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
