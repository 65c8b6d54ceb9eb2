// Context memory port shared by the jobs and the APB window.
module ncs_sched_context (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // JOB REQUESTS
  input  logic         request,
  input  logic [2:0]   operation,
  input  logic [5:0]   context_index,
  output logic         done,
  output logic [255:0] data,
  output logic         clearing,
  output logic         active,

  // SEARCH FIELDS
  input  logic [1:0]   search_root,
  input  logic [1:0]   search_lag,
  input  logic [10:0]  search_position,
  input  logic [12:0]  search_metric,
  input  logic [13:0]  search_t_c,

  // DETECTION AND MEASUREMENT FIELDS
  input  logic [23:0]  reference,
  input  logic         parity,
  input  logic [9:0]   best_h,
  input  logic [4:0]   repetitions,
  input  logic [31:0]  best_metric,
  input  logic [31:0]  second_metric,
  input  logic [3:0]   symbols,
  input  logic [23:0]  rsrp,
  input  logic [23:0]  rssi,
  input  logic [15:0]  rsrq,

  // APB WINDOW
  input  logic         ctx_req,
  input  logic         ctx_write,
  input  logic [8:0]   ctx_addr,
  input  logic [31:0]  ctx_wdata,
  output logic         ctx_ack,
  output logic [31:0]  ctx_rdata,

  // MEMORY
  output logic         memory_read,
  output logic         memory_write,
  output logic [5:0]   memory_addr,
  output logic [255:0] memory_wdata,
  input  logic [255:0] memory_rdata,

  // STATE OF EVERY CONTEXT
  output logic [127:0] states           // 2 bits a context, 0 when not valid
);

  localparam logic [2:0] OP_READ    = 3'd0;
  localparam logic [2:0] OP_SEARCH  = 3'd1;
  localparam logic [2:0] OP_DETECT  = 3'd2;
  localparam logic [2:0] OP_MEASURE = 3'd3;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    READ,
    WAIT,
    MERGE,
    WRITE,
    FINISH
  } phase_t;

  phase_t       phase;
  logic [5:0]   clear_count;
  logic         job_pending;
  logic         apb_pending;
  logic         serving_apb;
  logic         apb_write;
  logic [8:0]   apb_addr;
  logic [31:0]  apb_wdata;
  logic [255:0] merged;
  logic         data_enable;
  logic         data_clock;

  assign clearing = (phase == CLEAR);
  assign active = (phase != IDLE) || job_pending || apb_pending || ctx_ack;
  assign memory_wdata = data;

  // REQUESTS
  // ctx_req stays high in the cycle of ctx_ack, so a request is taken only
  // outside that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_pending <= 1'b0;
      apb_pending <= 1'b0;
    end else begin
      if (request) begin
        job_pending <= 1'b1;
      end else if (phase == IDLE && !serving_apb && job_pending && !apb_pending) begin
        job_pending <= 1'b0;
      end
      if (ctx_req && !apb_pending && !ctx_ack && !serving_apb) begin
        apb_pending <= 1'b1;
      end else if (phase == IDLE && apb_pending) begin
        apb_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_req && !apb_pending && !ctx_ack && !serving_apb) begin
      apb_write <= ctx_write;
      apb_addr <= ctx_addr;
      apb_wdata <= ctx_wdata;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= CLEAR;
      clear_count <= 6'd0;
      serving_apb <= 1'b0;
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      done <= 1'b0;
      ctx_ack <= 1'b0;
    end else begin
      done <= 1'b0;
      ctx_ack <= 1'b0;
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      case (phase)
        CLEAR: begin
          memory_write <= 1'b1;
          memory_addr <= clear_count;
          clear_count <= clear_count + 6'd1;
          if (clear_count == 6'd63) begin
            phase <= IDLE;
          end
        end
        IDLE: begin
          if (apb_pending) begin
            serving_apb <= 1'b1;
            memory_addr <= apb_addr[8:3];
            memory_read <= 1'b1;
            phase <= READ;
          end else if (job_pending) begin
            serving_apb <= 1'b0;
            memory_addr <= context_index;
            if (operation == OP_SEARCH) begin
              phase <= MERGE;
            end else begin
              memory_read <= 1'b1;
              phase <= READ;
            end
          end
        end
        READ: begin
          phase <= WAIT;
        end
        WAIT: begin
          if (serving_apb ? apb_write : (operation != OP_READ)) begin
            phase <= MERGE;
          end else begin
            phase <= FINISH;
          end
        end
        MERGE: begin
          memory_write <= 1'b1;
          phase <= WRITE;
        end
        WRITE: begin
          phase <= FINISH;
        end
        FINISH: begin
          phase <= IDLE;
          serving_apb <= 1'b0;
          if (serving_apb) begin
            ctx_ack <= 1'b1;
          end else begin
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // MERGE OF FIELDS
  // The APB word is written through constant part-selects. A variable
  // part-select on the left becomes a shift with a negative offset in a Yosys
  // netlist, and Verilator reads that offset as zero.
  always_comb begin
    merged = data;
    if (serving_apb) begin
      for (int word = 0; word < 8; word++) begin
        if (apb_addr[2:0] == 3'(word)) begin
          merged[32 * word +: 32] = apb_wdata;
        end
      end
    end else begin
      case (operation)
        OP_SEARCH: begin
          merged = '0;
          merged[0] = 1'b1;
          merged[2:1] = 2'd1;
          merged[4:3] = search_root;
          merged[6:5] = search_lag;
          merged[17:7] = search_position;
          merged[30:18] = search_metric;
          merged[45:32] = search_t_c;
          merged[87:64] = reference;
        end
        OP_DETECT: begin
          merged[2:1] = 2'd2;
          merged[54:46] = best_h[9:1];
          merged[55] = best_h[0];
          merged[60:56] = repetitions;
          merged[87:64] = reference;
          merged[88] = parity;
          merged[127:96] = best_metric;
          merged[159:128] = second_metric;
        end
        OP_MEASURE: begin
          merged[2:1] = 2'd3;
          merged[87:64] = reference;
          merged[88] = parity;
          merged[183:160] = rsrp;
          merged[187:184] = symbols;
          merged[215:192] = rssi;
          merged[239:224] = rsrq;
        end
        default: begin
        end
      endcase
    end
  end

  // CONTEXT REGISTER
  // The 256 data flops load in few cycles, so they sit behind their own gate.
  assign data_enable = reset || (phase == CLEAR) || (phase == WAIT) || (phase == MERGE);

  ncs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (phase == CLEAR) begin
      data <= '0;
    end else if (phase == WAIT) begin
      data <= memory_rdata;
    end else if (phase == MERGE) begin
      data <= merged;
    end
  end

  // APB READ DATA
  always_ff @(posedge clk) begin
    if (phase == FINISH && serving_apb && !apb_write) begin
      ctx_rdata <= data[32 * apb_addr[2:0] +: 32];
    end
  end

  // STATE SHADOW
  // Constant part-selects, as in the merge. The shadow changes only with a
  // memory write, so it has a clock gate of its own.
  logic states_clock;

  ncs_clock_gate u_states_gate (
    .clk         (clk),
    .enable      (reset | memory_write),
    .test_enable (scan_en),
    .gclk        (states_clock)
  );

  always_ff @(posedge states_clock) begin
    if (reset) begin
      states <= '0;
    end else if (memory_write) begin
      for (int index = 0; index < 64; index++) begin
        if (memory_addr == 6'(index)) begin
          states[2 * index +: 2] <= data[0] ? data[2:1] : 2'd0;
        end
      end
    end
  end

endmodule
