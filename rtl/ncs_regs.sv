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
  input  logic        apb_reset_flag,
  output logic        apb_reset_flag_ack,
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

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_COMMAND       = 10'h002;
  localparam logic [9:0] ADDR_STATUS        = 10'h003;
  localparam logic [9:0] ADDR_REPORT_LEVEL  = 10'h004;
  localparam logic [9:0] ADDR_INT_STATUS    = 10'h005;
  localparam logic [9:0] ADDR_INT_ENABLE    = 10'h006;
  localparam logic [9:0] ADDR_CFG_SEARCH    = 10'h008;
  localparam logic [9:0] ADDR_CFG_DETECT    = 10'h009;
  localparam logic [9:0] ADDR_CFG_MEASURE   = 10'h00A;
  localparam logic [9:0] ADDR_CFO_STEP      = 10'h00B;
  localparam logic [9:0] ADDR_COUNT_JOBS    = 10'h00C;
  localparam logic [9:0] ADDR_COUNT_REPORTS = 10'h00D;
  localparam logic [9:0] ADDR_COUNT_REFUSED = 10'h00E;

  localparam logic [31:0] BLOCK_ID = 32'h4E43_5301;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    CONTEXT,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic dropped;

  logic request_sync;
  logic flag_ack_sync;
  logic apb_flag_sync;
  logic clear;

  // SYNCHRONIZERS
  // The request synchronizer resets to 1, so that after a reset the request
  // must be seen low through both stages before a transfer is served.
  ncs_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (bridge_req),
    .q     (request_sync)
  );

  ncs_sync #(
    .RESET_VALUE (1'b0)
  ) u_flag_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_reset_flag_ack),
    .q     (flag_ack_sync)
  );

  ncs_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_flag_sync (
    .clk   (clk),
    .reset (reset),
    .d     (apb_reset_flag),
    .q     (apb_flag_sync)
  );

  // STORAGE
  logic        write_q;              // captured transfer
  logic [11:0] address_q;
  logic [31:0] wdata_q;

  logic        irq_enable;
  logic [15:0] command;              // count, first and op; bits 7:3 are reserved
  logic [7:0]  int_status;
  logic [7:0]  int_enable;
  logic [20:0] search;
  logic [7:0]  detect;
  logic [31:0] measure;
  logic [15:0] cfo_step;
  logic [15:0] count_jobs;
  logic [15:0] count_reports;
  logic [15:0] count_refused;

  // CLOCK GATE
  logic irq_next;
  logic gate_enable;
  logic gclk;

  assign irq_next = irq_enable & |(int_status & int_enable);

  assign gate_enable = reset
                     | request_sync
                     | (state != IDLE)
                     | (|sched_events)
                     | cmd_valid
                     | (irq != irq_next)
                     | (apb_flag_sync != apb_reset_flag_ack);

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // DECODE
  logic [9:0]  word;
  logic        aligned;
  logic        execute;
  logic        register_write;
  logic        context_access;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic        counter_clear;

  assign word = address_q[11:2];
  assign aligned = (address_q[1:0] == 2'd0);
  assign execute = (state == EXECUTE);
  assign context_access = word[9] & aligned;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    case (word)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = BLOCK_ID;
      end
      ADDR_CONTROL: begin
        read_value = {31'd0, irq_enable};
      end
      ADDR_COMMAND: begin
        read_value = {11'd0, command[15:3], 5'd0, command[2:0]};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_value = sched_status;
      end
      ADDR_REPORT_LEVEL: begin
        read_only = 1'b1;
        read_value = {28'd0, report_level};
      end
      ADDR_INT_STATUS: begin
        read_value = {24'd0, int_status};
      end
      ADDR_INT_ENABLE: begin
        read_value = {24'd0, int_enable};
      end
      ADDR_CFG_SEARCH: begin
        read_value = {11'd0, search};
      end
      ADDR_CFG_DETECT: begin
        read_value = {24'd0, detect};
      end
      ADDR_CFG_MEASURE: begin
        read_value = measure;
      end
      ADDR_CFO_STEP: begin
        read_value = {16'd0, cfo_step};
      end
      ADDR_COUNT_JOBS: begin
        read_only = 1'b1;
        read_value = {16'd0, count_jobs};
      end
      ADDR_COUNT_REPORTS: begin
        read_only = 1'b1;
        read_value = {16'd0, count_reports};
      end
      ADDR_COUNT_REFUSED: begin
        read_only = 1'b1;
        read_value = {16'd0, count_refused};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
    if (!aligned) begin
      mapped = 1'b0;
    end
  end

  assign register_write = execute & ~context_access & mapped & ~read_only & write_q;
  assign counter_clear = register_write & (word == ADDR_CONTROL) & wdata_q[1];

  // RESPONDER
  always_ff @(posedge gclk) begin
    if (reset) begin
      state <= WAIT_LOW;
      bridge_ack <= 1'b0;
      ctx_req <= 1'b0;
    end else begin
      case (state)
        // Hold off requests until the APB side has acknowledged the reset
        // flag. That side ends a transfer cut by the reset with pslverr, so
        // serving its request after the reset would give an error with effect.
        WAIT_LOW: begin
          if (!request_sync && !core_reset_flag) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (context_access) begin
            state <= CONTEXT;
            ctx_req <= 1'b1;
          end else if (!request_sync) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            bridge_ack <= 1'b1;
          end
        end
        CONTEXT: begin
          if (ctx_ack) begin
            ctx_req <= 1'b0;
            if (dropped || !request_sync) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              bridge_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // A request that falls before its acknowledge was ended by an APB reset. The
  // transfer is still performed, but it is not acknowledged, so that a new
  // request raised meanwhile is never answered with this transfer's data.
  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      dropped <= 1'b0;
    end else if (!request_sync) begin
      dropped <= 1'b1;
    end
  end

  // Only the synchronized request enables these registers, and the APB side
  // holds the transfer stable while its request is high.
  always_ff @(posedge gclk) begin
    if (state == IDLE && request_sync) begin
      write_q <= bridge_write;
      address_q <= bridge_addr;
      wdata_q <= bridge_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge gclk) begin
    if (execute && !context_access) begin
      bridge_error <= ~mapped | (read_only & write_q);
      bridge_rdata <= (mapped && !write_q) ? read_value : '0;
    end else if (state == CONTEXT && ctx_ack) begin
      bridge_error <= 1'b0;
      bridge_rdata <= write_q ? '0 : ctx_rdata;
    end
  end

  // CORE RESET FLAG
  always_ff @(posedge gclk) begin
    if (reset) begin
      core_reset_flag <= 1'b1;
    end else if (flag_ack_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  // APB RESET FLAG
  // The APB side raises apb_reset_flag with its reset and raises no request
  // until this acknowledge has risen and fallen again. The acknowledge rises
  // only once the responder is idle with the request seen low, so by then a
  // request from before the APB reset has been performed or dropped and its
  // acknowledge has fallen.
  assign clear = (state == IDLE || state == WAIT_LOW) & ~request_sync & ~bridge_ack;

  always_ff @(posedge gclk) begin
    if (reset) begin
      apb_reset_flag_ack <= 1'b0;
    end else if (!apb_flag_sync) begin
      apb_reset_flag_ack <= 1'b0;
    end else if (clear) begin
      apb_reset_flag_ack <= 1'b1;
    end
  end

  // SERVICE CHECK
  always_ff @(posedge gclk) begin
    if (!reset && execute) begin
      assert (!core_reset_flag)
        else $error("register transfer served while core_reset_flag is high");
    end
  end

  // CONFIGURATION
  always_ff @(posedge gclk) begin
    if (reset) begin
      irq_enable <= 1'b0;
      int_enable <= '0;
      search <= '0;
      detect <= '0;
      measure <= '0;
      cfo_step <= '0;
    end else if (register_write) begin
      case (word)
        ADDR_CONTROL: irq_enable <= wdata_q[0];
        ADDR_INT_ENABLE: int_enable <= wdata_q[7:0];
        ADDR_CFG_SEARCH: search <= wdata_q[20:0];
        ADDR_CFG_DETECT: detect <= wdata_q[7:0];
        ADDR_CFG_MEASURE: measure <= wdata_q;
        ADDR_CFO_STEP: cfo_step <= wdata_q[15:0];
        default: ;
      endcase
    end
  end

  // COMMAND
  always_ff @(posedge gclk) begin
    if (reset) begin
      command <= '0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= register_write & (word == ADDR_COMMAND);
      if (register_write && word == ADDR_COMMAND) begin
        command <= {wdata_q[20:8], wdata_q[2:0]};
      end
    end
  end

  // INTERRUPTS
  logic [7:0] int_clear;

  assign int_clear = (register_write && word == ADDR_INT_STATUS) ? wdata_q[7:0] : 8'd0;

  // An event wins over a clear of the same bit, so that no event is lost.
  always_ff @(posedge gclk) begin
    if (reset) begin
      int_status <= '0;
      irq <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | sched_events;
      irq <= irq_next;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge gclk) begin
    if (reset) begin
      count_jobs <= '0;
      count_reports <= '0;
      count_refused <= '0;
    end else if (counter_clear) begin
      count_jobs <= {15'd0, sched_events[0]};
      count_reports <= {15'd0, sched_events[1]};
      count_refused <= {15'd0, sched_events[2]};
    end else begin
      count_jobs <= count_jobs + {15'd0, sched_events[0]};
      count_reports <= count_reports + {15'd0, sched_events[1]};
      count_refused <= count_refused + {15'd0, sched_events[2]};
    end
  end

  // OUTPUTS
  assign cmd_word = {11'd0, command[15:3], 5'd0, command[2:0]};
  assign cfg_search = {11'd0, search};
  assign cfg_detect = {24'd0, detect};
  assign cfg_measure = measure;
  assign cfg_cfo_step = cfo_step;
  assign ctx_write = write_q;
  assign ctx_addr = word[8:0];
  assign ctx_wdata = wdata_q;

endmodule
