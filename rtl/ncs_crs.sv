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

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    STREAM,
    SETTLE,
    SQUARE,
    FLUSH_LOW,
    FLUSH_HIGH,
    DRAIN,
    DIVIDE,
    DIVIDE_WAIT,
    NORMALIZE
  } state_t;

  state_t state;
  state_t next_state;

  logic clk_unit;
  logic clk_datapath;
  logic clk_buffer;

  // CELL AND SYMBOL
  logic [8:0]  nid;
  logic [2:0]  nid_shift;           // NID mod 6
  logic [4:0]  symbol_slot;
  logic        symbol_buffer;       // 0 for l = 0, 1 for l = 4
  logic [2:0]  symbol_offset;       // first pilot subcarrier
  logic        symbol_pair;         // adds to the even slot held in the buffer
  logic [1:0]  pending;             // buffer holds an even slot without its partner
  logic [4:0]  pending_slot [2];
  logic [3:0]  symbol_count;
  logic [3:0]  estimate_count;
  logic        finish_pending;
  logic        finishing;
  logic        sequence_ready;
  logic [23:0] scramble;
  logic        held_buffer;
  logic        pair_now;
  logic        stale_now;

  // SQUARING JOBS
  logic        job_start;
  logic        job_start_buffer;
  logic        job_start_double;
  logic        job_active;
  logic        job_buffer;
  logic        job_double;
  logic [3:0]  job_index;

  // PIPELINE FLAGS
  logic        accept;
  logic [5:0]  stream_valid;
  logic [5:0]  job_valid;
  logic [3:1]  pilot_valid;
  logic        pipeline_empty;

  // OPERANDS AND PILOT BUFFERS
  logic signed [17:0] stage0_i;
  logic signed [17:0] stage0_q;
  logic        [6:0]  stage0_index;
  logic               stage0_double;
  logic signed [17:0] buffer_i [2][12];
  logic signed [17:0] buffer_q [2][12];

  // SUMS
  logic [20:0] pilot_low;
  logic [20:0] pilot_high;
  logic        pilot_carry;
  logic [20:0] total_low;
  logic [19:0] total_high;
  logic        total_carry;
  logic [41:0] pilot_sum;
  logic [40:0] total_sum;

  // DIVISION
  logic [1:0]  divide_step;
  logic        divide_start;
  logic        divider_busy;
  logic [53:0] divide_numerator;
  logic [19:0] divide_denominator;
  logic [53:0] quotient;
  logic        normalized;

  // CLOCK GATES
  logic unit_enable;
  logic datapath_enable;
  logic buffer_enable;

  assign pipeline_empty = !(|stream_valid) && !(|job_valid) && !job_active;

  // While the unit waits in STREAM for the FFT's first subcarrier, nothing
  // below the unit gate changes until crs_valid, so the gate stays shut.
  assign unit_enable = reset | crs_start | crs_symbol | crs_finish | crs_valid | (crs_busy & state != STREAM)
                     | crs_done | finish_pending | !pipeline_empty;
  assign datapath_enable = reset | crs_start | crs_valid | !pipeline_empty
                         | (state == DIVIDE) | (state == DIVIDE_WAIT) | (state == NORMALIZE);
  assign buffer_enable = reset | pilot_valid[3];

  ncs_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (clk_unit)
  );

  ncs_clock_gate u_gate_datapath (
    .clk         (clk_unit),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (clk_datapath)
  );

  ncs_clock_gate u_gate_buffer (
    .clk         (clk_unit),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gclk        (clk_buffer)
  );

  // SEQUENCE
  ncs_crs_sequence u_sequence (
    .clk      (clk_unit),
    .reset    (reset),
    .load     (crs_symbol),
    .ns       (crs_ns),
    .l        (crs_l),
    .nid      (nid),
    .ready    (sequence_ready),
    .scramble (scramble)
  );

  // CONTROL
  assign held_buffer = (crs_l != 4'd0);
  assign pair_now = crs_ns[0] && pending[held_buffer] && (pending_slot[held_buffer] == {crs_ns[4:1], 1'b0});
  assign stale_now = pending[held_buffer] && !pair_now;
  assign accept = crs_valid && (state == STREAM);
  assign normalized = (total_sum[40:20] == 21'd0);

  always_comb begin
    next_state = state;
    job_start = 1'b0;
    job_start_buffer = 1'b0;
    job_start_double = 1'b1;
    divide_start = 1'b0;
    case (state)
      IDLE: begin
        if (crs_symbol) begin
          next_state = PREPARE;
          job_start = stale_now;
          job_start_buffer = held_buffer;
        end else if (crs_finish || finish_pending) begin
          next_state = FLUSH_LOW;
        end
      end
      PREPARE: begin
        if (sequence_ready && !job_active) begin
          next_state = STREAM;
        end
      end
      STREAM: begin
        if (accept && crs_last) begin
          next_state = SETTLE;
        end
      end
      SETTLE: begin
        if (pipeline_empty) begin
          next_state = SQUARE;
        end
      end
      SQUARE: begin
        next_state = DRAIN;
        job_start = symbol_slot[0];
        job_start_buffer = symbol_buffer;
        job_start_double = !symbol_pair;
      end
      FLUSH_LOW: begin
        next_state = FLUSH_HIGH;
        job_start = pending[0];
        job_start_buffer = 1'b0;
      end
      FLUSH_HIGH: begin
        if (!job_active) begin
          next_state = DRAIN;
          job_start = pending[1];
          job_start_buffer = 1'b1;
        end
      end
      DRAIN: begin
        if (pipeline_empty) begin
          if (finishing) begin
            next_state = DIVIDE;
          end else if (finish_pending) begin
            next_state = FLUSH_LOW;
          end else begin
            next_state = IDLE;
          end
        end
      end
      DIVIDE: begin
        if (symbol_count == 4'd0) begin
          next_state = IDLE;
        end else begin
          next_state = DIVIDE_WAIT;
          divide_start = 1'b1;
        end
      end
      DIVIDE_WAIT: begin
        if (!divider_busy) begin
          case (divide_step)
            2'd2: next_state = NORMALIZE;
            2'd3: next_state = IDLE;
            default: next_state = DIVIDE;
          endcase
        end
      end
      NORMALIZE: begin
        if (normalized) begin
          next_state = DIVIDE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_unit) begin
    if (reset || crs_start) begin
      state <= IDLE;
      crs_busy <= 1'b0;
      crs_done <= 1'b0;
      pending <= '0;
      symbol_count <= '0;
      estimate_count <= '0;
      finish_pending <= 1'b0;
      finishing <= 1'b0;
      divide_step <= '0;
    end else begin
      state <= next_state;
      crs_busy <= (next_state != IDLE);
      crs_done <= (state == DIVIDE || state == DIVIDE_WAIT) && next_state == IDLE;

      if (next_state == FLUSH_LOW) begin
        finish_pending <= 1'b0;
      end else if (crs_finish) begin
        finish_pending <= 1'b1;
      end

      if (next_state == FLUSH_LOW) begin
        finishing <= 1'b1;
      end else if (next_state == IDLE) begin
        finishing <= 1'b0;
      end

      if (state == IDLE && crs_symbol) begin
        symbol_count <= symbol_count + 4'd1;
      end

      if (job_start) begin
        estimate_count <= estimate_count + 4'd1;
        pending[job_start_buffer] <= 1'b0;
      end
      if (state == SQUARE && !symbol_slot[0]) begin
        pending[symbol_buffer] <= 1'b1;
      end

      if (state == DIVIDE_WAIT && !divider_busy) begin
        divide_step <= divide_step + 2'd1;
      end
    end
  end

  // SYMBOL PARAMETERS
  always_ff @(posedge clk_unit) begin
    if (crs_start) begin
      nid <= crs_nid;
      nid_shift <= 3'(crs_nid % 9'd6);
    end
    if (state == IDLE && crs_symbol) begin
      symbol_slot <= crs_ns;
      symbol_buffer <= held_buffer;
      symbol_pair <= pair_now;
      if (!held_buffer) begin
        symbol_offset <= nid_shift;
      end else if (nid_shift >= 3'd3) begin
        symbol_offset <= nid_shift - 3'd3;
      end else begin
        symbol_offset <= nid_shift + 3'd3;
      end
    end
    if (state == SQUARE && !symbol_slot[0]) begin
      pending_slot[symbol_buffer] <= symbol_slot;
    end
  end

  // JOB SEQUENCER
  always_ff @(posedge clk_unit) begin
    if (reset || crs_start) begin
      job_active <= 1'b0;
      job_index <= '0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_index <= '0;
      job_buffer <= job_start_buffer;
      job_double <= job_start_double;
    end else if (job_active) begin
      job_active <= (job_index != 4'd11);
      job_index <= job_index + 4'd1;
    end
  end

  // PIPELINE FLAGS
  always_ff @(posedge clk_unit) begin
    if (reset || crs_start) begin
      stream_valid <= '0;
      job_valid <= '0;
      pilot_valid <= '0;
    end else begin
      stream_valid <= {stream_valid[4:0], accept};
      job_valid <= {job_valid[4:0], job_active};
      pilot_valid <= {pilot_valid[2:1], stream_valid[0] && (stage0_index % 7'd6 == 7'(symbol_offset))};
    end
  end

  // STAGE 0: OPERANDS
  // Each stage loads only behind its valid flag, and the descramble stages
  // only for pilots, one subcarrier in six.
  always_ff @(posedge clk_datapath) begin
    if (job_active) begin
      stage0_i <= buffer_i[job_buffer][job_index];
      stage0_q <= buffer_q[job_buffer][job_index];
    end else if (accept) begin
      stage0_i <= 18'(signed'(crs_i));
      stage0_q <= 18'(signed'(crs_q));
    end
    if (job_active || accept) begin
      stage0_double <= job_active && job_double;
    end
    if (accept) begin
      stage0_index <= crs_index;
    end
  end

  // STAGE 1: MAGNITUDE AND PILOT DECODE
  // A lone slot is doubled here, so that |2 z|^2 counts like a pair |z_a + z_b|^2.
  // Each sign of the pilot is applied as an inversion now and a carry into
  // the sum of the next stage, to avoid a separate negation.
  logic        [17:0] magnitude_i;
  logic        [17:0] magnitude_q;
  logic        [17:0] stage1_magnitude_i;
  logic        [17:0] stage1_magnitude_q;
  logic        [3:0]  pilot_number;
  logic               negate_real;
  logic               negate_imaginary;
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] stage1_real_first;
  logic signed [16:0] stage1_real_second;
  logic signed [16:0] stage1_imaginary_first;
  logic signed [16:0] stage1_imaginary_second;
  logic        [1:0]  stage1_real_carry;
  logic        [1:0]  stage1_imaginary_carry;
  logic        [3:0]  stage1_pilot;
  logic               stage0_pilot;

  assign magnitude_i = stage0_i[17] ? 18'(-stage0_i) : 18'(stage0_i);
  assign magnitude_q = stage0_q[17] ? 18'(-stage0_q) : 18'(stage0_q);
  assign pilot_number = 4'(stage0_index / 7'd6);
  assign negate_real = scramble[{pilot_number, 1'b0}];
  assign negate_imaginary = scramble[{pilot_number, 1'b1}];
  assign wide_i = stage0_i[16:0];
  assign wide_q = stage0_q[16:0];

  assign stage0_pilot = stream_valid[0] && (stage0_index % 7'd6 == 7'(symbol_offset));

  always_ff @(posedge clk_datapath) begin
    if (stream_valid[0] || job_valid[0]) begin
      stage1_magnitude_i <= stage0_double ? {magnitude_i[16:0], 1'b0} : magnitude_i;
      stage1_magnitude_q <= stage0_double ? {magnitude_q[16:0], 1'b0} : magnitude_q;
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (stage0_pilot) begin
      stage1_real_first <= wide_i ^ {17{negate_real}};
      stage1_real_second <= wide_q ^ {17{negate_imaginary}};
      stage1_imaginary_first <= wide_q ^ {17{negate_real}};
      stage1_imaginary_second <= wide_i ^ {17{!negate_imaginary}};
      stage1_real_carry <= 2'(negate_real) + 2'(negate_imaginary);
      stage1_imaginary_carry <= 2'(negate_real) + 2'(!negate_imaginary);
      stage1_pilot <= pilot_number;
    end
  end

  // STAGE 2: DESCRAMBLE
  // z = y conj(r) sqrt(2)
  logic signed [16:0] stage2_i;
  logic signed [16:0] stage2_q;
  logic        [3:0]  stage2_pilot;

  always_ff @(posedge clk_datapath) begin
    if (pilot_valid[1]) begin
      stage2_i <= stage1_real_first + stage1_real_second + 17'(stage1_real_carry);
      stage2_q <= stage1_imaginary_first + stage1_imaginary_second + 17'(stage1_imaginary_carry);
      stage2_pilot <= stage1_pilot;
    end
  end

  // STAGES 2 AND 3: SQUARES
  logic [35:0] square_i;
  logic [35:0] square_q;

  logic square_first;
  logic square_second;

  assign square_first = stream_valid[1] || job_valid[1];
  assign square_second = stream_valid[2] || job_valid[2];

  ncs_crs_square u_square_i (
    .clk           (clk_datapath),
    .enable_first  (square_first),
    .enable_second (square_second),
    .value         (stage1_magnitude_i),
    .square        (square_i)
  );

  ncs_crs_square u_square_q (
    .clk           (clk_datapath),
    .enable_first  (square_first),
    .enable_second (square_second),
    .value         (stage1_magnitude_q),
    .square        (square_q)
  );

  // STAGE 3: BUFFER READ
  logic signed [17:0] stage3_old_i;
  logic signed [17:0] stage3_old_q;
  logic signed [16:0] stage3_i;
  logic signed [16:0] stage3_q;
  logic        [3:0]  stage3_pilot;

  always_ff @(posedge clk_datapath) begin
    if (pilot_valid[2]) begin
      stage3_old_i <= buffer_i[symbol_buffer][stage2_pilot];
      stage3_old_q <= buffer_q[symbol_buffer][stage2_pilot];
      stage3_i <= stage2_i;
      stage3_q <= stage2_q;
      stage3_pilot <= stage2_pilot;
    end
  end

  // PILOT BUFFERS
  always_ff @(posedge clk_buffer) begin
    if (pilot_valid[3]) begin
      if (symbol_pair) begin
        buffer_i[symbol_buffer][stage3_pilot] <= stage3_old_i + 18'(stage3_i);
        buffer_q[symbol_buffer][stage3_pilot] <= stage3_old_q + 18'(stage3_q);
      end else begin
        buffer_i[symbol_buffer][stage3_pilot] <= 18'(stage3_i);
        buffer_q[symbol_buffer][stage3_pilot] <= 18'(stage3_q);
      end
    end
  end

  // STAGE 4: POWER
  logic [35:0] stage4_power;

  always_ff @(posedge clk_datapath) begin
    if (stream_valid[3] || job_valid[3]) begin
      stage4_power <= square_i + square_q;
    end
  end

  // STAGES 5 AND 6: ACCUMULATORS
  // Each sum is added in two halves over two cycles, with the carry and the
  // upper half of the power held in between.
  logic [14:0] stage5_power_high;
  logic [21:0] pilot_low_next;
  logic [21:0] total_low_next;

  assign pilot_sum = {pilot_high, pilot_low};
  assign total_sum = {total_high, total_low};
  assign pilot_low_next = {1'b0, pilot_low} + {1'b0, stage4_power[20:0]};
  assign total_low_next = {1'b0, total_low} + {1'b0, stage4_power[20:0]};

  always_ff @(posedge clk_datapath) begin
    if (stream_valid[4] || job_valid[4]) begin
      stage5_power_high <= stage4_power[35:21];
      pilot_carry <= pilot_low_next[21];
      total_carry <= total_low_next[21];
    end
  end

  // DIVISION
  always_comb begin
    case (divide_step)
      2'd0: begin
        divide_numerator = 54'(pilot_sum);
        divide_denominator = 20'(estimate_count);
      end
      2'd1: begin
        divide_numerator = 54'(pilot_sum);
        divide_denominator = 20'd3;
      end
      2'd2: begin
        divide_numerator = 54'(total_sum);
        divide_denominator = 20'(symbol_count);
      end
      default: begin
        divide_numerator = {pilot_sum, 12'd0};
        divide_denominator = total_sum[19:0];
      end
    endcase
  end

  ncs_crs_divider u_divider (
    .clk         (clk_datapath),
    .reset       (reset),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .busy        (divider_busy),
    .quotient    (quotient)
  );

  // SUMS AND RESULTS
  // After the RSSI division both means are shifted right together until the
  // total fits the 20-bit divisor, which costs RSRQ no precision it reports.
  always_ff @(posedge clk_datapath) begin
    if (reset || crs_start) begin
      pilot_low <= '0;
      pilot_high <= '0;
      total_low <= '0;
      total_high <= '0;
    end else if (state == DIVIDE_WAIT && !divider_busy && divide_step == 2'd0) begin
      {pilot_high, pilot_low} <= quotient[41:0];
    end else if (state == DIVIDE_WAIT && !divider_busy && divide_step == 2'd2) begin
      {total_high, total_low} <= quotient[40:0];
    end else if (state == NORMALIZE && !normalized) begin
      {pilot_high, pilot_low} <= {1'b0, pilot_sum[41:1]};
      {total_high, total_low} <= {1'b0, total_sum[40:1]};
    end else begin
      if (stream_valid[4]) begin
        total_low <= total_low_next[20:0];
      end
      if (stream_valid[5]) begin
        total_high <= total_high + 20'(stage5_power_high) + 20'(total_carry);
      end
      if (job_valid[4]) begin
        pilot_low <= pilot_low_next[20:0];
      end
      if (job_valid[5]) begin
        pilot_high <= pilot_high + 21'(stage5_power_high) + 21'(pilot_carry);
      end
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (reset || (state == DIVIDE && symbol_count == 4'd0)) begin
      rsrp <= '0;
      rssi <= '0;
      rsrq <= '0;
    end else if (state == DIVIDE_WAIT && !divider_busy) begin
      case (divide_step)
        2'd1: begin
          rsrp <= (|quotient[53:36]) ? 24'hFFFFFF : quotient[35:12];
        end
        2'd2: begin
          rssi <= quotient[37:14];
        end
        2'd3: begin
          if (total_sum == 41'd0) begin
            rsrq <= '0;
          end else if (|quotient[53:16]) begin
            rsrq <= 16'hFFFF;
          end else begin
            rsrq <= quotient[15:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge clk_unit) begin
    if (!reset) begin
      assert (!(crs_symbol && state != IDLE)) else $error("crs_symbol while the CRS unit is busy");
      assert (!(crs_valid && state != STREAM)) else $error("CRS subcarrier outside an announced symbol");
      assert (!(crs_valid && crs_index > 7'd71)) else $error("CRS subcarrier index above 71");
      assert (!(crs_symbol && symbol_count == 4'd8)) else $error("more than eight CRS symbols in one measurement");
    end
  end

endmodule
