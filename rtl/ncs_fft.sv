// Memory-based 128-point FFT of PSS, SSS and CRS symbols.
module ncs_fft (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fft_start,
  input  logic [1:0]   fft_kind,
  input  logic [11:0]  fft_offset,
  input  logic [1:0]   fft_root,
  input  logic         fft_xbuf,
  output logic         fft_busy,
  output logic         fft_done,
  output logic         ring_rd,
  output logic [9:0]   ring_rd_addr,
  input  logic [127:0] ring_rd_data,
  input  logic         sss_active,
  output logic         lane_slot,
  input  logic         lane_rd,
  input  logic [4:0]   lane_rd_addr,
  output logic [63:0]  lane_rd_data,
  output logic         crs_valid,
  output logic [6:0]   crs_index,
  output logic [15:0]  crs_i,
  output logic [15:0]  crs_q,
  output logic         crs_last
);

  localparam logic [1:0] KIND_PSS = 2'd0;
  localparam logic [1:0] KIND_SSS = 2'd1;
  localparam logic [1:0] KIND_CRS = 2'd2;

  localparam logic [1:0] STAGE_LOAD = 2'd0;
  localparam logic [1:0] STAGE_MIDDLE = 2'd1;
  localparam logic [1:0] STAGE_LAST = 2'd2;

  localparam logic [1:0] LANE_DECISION = 2'd1;  // lane_rd arrives, the lanes own the next cycle
  localparam logic [1:0] DRAIN_BLOCKED = 2'd3;  // a write issued now would land in a lane cycle

  // CLOCK GATES
  logic unit_clock;
  logic lane_clock;
  logic datapath_clock;
  logic last_clock;
  logic unit_enable;
  logic lane_enable;
  logic datapath_enable;
  logic last_enable;
  logic port_read;
  logic read_delay;

  // A lane read in flight keeps the clock running, so its data arrive even if
  // sss_active falls right after lane_rd.
  assign unit_enable = reset | fft_start | fft_busy | fft_done | sss_active | lane_rd | port_read | read_delay;
  // The radix-8 lanes work in the load and middle stages, the last-stage
  // registers in the last stage, and the multipliers in all but the last
  // stage of a CRS transform, so each group has its own gate.
  assign lane_enable = reset | (fft_busy & stage != STAGE_LAST);
  assign datapath_enable = reset | (fft_busy & !(stage == STAGE_LAST & kind == KIND_CRS));
  assign last_enable = reset | (fft_busy & stage == STAGE_LAST);

  ncs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  ncs_clock_gate u_lane_gate (
    .clk         (unit_clock),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clock)
  );

  ncs_clock_gate u_datapath_gate (
    .clk         (unit_clock),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clock)
  );

  ncs_clock_gate u_last_gate (
    .clk         (unit_clock),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gclk        (last_clock)
  );

  // SLOT COUNTER
  logic [1:0] phase;
  logic       lane_cycle;

  assign lane_cycle = phase == LANE_DECISION;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      phase <= 2'd0;
      lane_slot <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      lane_slot <= phase == 2'd3;
    end
  end

  // JOB
  logic [1:0]  kind;
  logic [11:0] offset;
  logic [1:0]  root;
  logic        xbuf;
  logic [1:0]  stage;
  logic        reader_done;
  logic        pipe_empty;
  logic        stage_end;
  logic        h_pending;           // H written by a PSS transform and not yet used

  assign stage_end = fft_busy && reader_done && pipe_empty;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      fft_busy <= 1'b0;
      fft_done <= 1'b0;
      stage <= STAGE_LOAD;
      kind <= KIND_PSS;
      h_pending <= 1'b0;
    end else begin
      fft_done <= 1'b0;
      if (fft_start) begin
        fft_busy <= 1'b1;
        stage <= STAGE_LOAD;
        kind <= fft_kind;
        if (fft_kind == KIND_PSS) begin
          h_pending <= 1'b1;
        end
        if (fft_kind == KIND_SSS) begin
          h_pending <= 1'b0;
        end
      end else if (stage_end) begin
        if (stage == STAGE_LAST) begin
          fft_busy <= 1'b0;
          fft_done <= 1'b1;
        end
        stage <= stage + 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (fft_start) begin
      offset <= fft_offset;
      root <= fft_root;
      xbuf <= fft_xbuf;
    end
  end

  // READER
  // One counter set walks every stage: pair and input for the radix-8 stages,
  // point and FFT bin for the last one.
  logic [2:0]  pair;
  logic [2:0]  input_index;
  logic        second;              // second ring word of a straddling sample pair
  logic [6:0]  point;
  logic [6:0]  point_bin;
  logic        header_done;         // SSS: H word of this point pair already read
  logic [11:0] sample;
  logic [1:0]  sample_phase;
  logic        straddle;
  logic        ring_go;
  logic        read_go;
  logic        read_header;
  logic        read_completes;      // the read whose data finishes an H or X word
  logic [6:0]  read_address;
  logic        read_critical;       // the read that finishes a radix-8 butterfly
  logic [3:0]  ring_run;
  logic [3:0]  drain_count;
  logic        write_due;
  logic [6:0]  last_point;

  assign sample = offset + {8'd0, pair, 1'b0} + {5'd0, input_index, 4'd0};
  assign sample_phase = sample[1:0];
  assign straddle = sample_phase == 2'd3;
  assign read_critical = input_index == 3'd7 && (!straddle || second);
  assign last_point = (kind == KIND_CRS) ? 7'd71 : 7'd61;
  assign read_header = kind == KIND_SSS && !point[0] && !header_done;
  assign read_completes = !read_header
                       && ((kind == KIND_PSS && point[0])
                        || (kind == KIND_SSS && (point[1:0] == 2'd3 || point == 7'd61)));

  // A read that finishes a butterfly may go once the output bank will have
  // drained by the time the butterfly completes: 6 cycles later from the ring,
  // 5 from the work memory, minus the cycles in which the bank cannot drain.
  logic [3:0] ring_drain_limit;
  logic [3:0] work_drain_limit;

  assign ring_drain_limit = (phase == 2'd0) ? 4'd6 : 4'd5;
  assign work_drain_limit = (phase <= 2'd1) ? 4'd5 : 4'd4;

  assign ring_go = fft_busy
                && stage == STAGE_LOAD
                && !reader_done
                && ring_run != 4'd15
                && !(read_critical && drain_count > ring_drain_limit);

  always_comb begin
    read_go = 1'b0;
    if (fft_busy && !reader_done && !lane_cycle && !write_due) begin
      if (stage == STAGE_MIDDLE) begin
        read_go = !(input_index == 3'd7 && drain_count > work_drain_limit);
      end
      if (stage == STAGE_LAST) begin
        read_go = !(read_completes && phase == DRAIN_BLOCKED);
      end
    end
  end

  always_comb begin
    if (stage == STAGE_MIDDLE) begin
      read_address = {1'b0, pair, input_index};
    end else if (read_header) begin
      read_address = 7'd64 + {2'd0, point[5:1]};
    end else begin
      read_address = {1'b0, point_bin[2:0], point_bin[5:3]};
    end
  end

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      reader_done <= 1'b0;
      pair <= 3'd0;
      input_index <= 3'd0;
      second <= 1'b0;
      point <= 7'd0;
      point_bin <= 7'd0;
      header_done <= 1'b0;
    end else if (fft_start || stage_end) begin
      reader_done <= 1'b0;
      pair <= 3'd0;
      input_index <= 3'd0;
      second <= 1'b0;
      point <= 7'd0;
      point_bin <= (kind == KIND_CRS) ? 7'd92 : 7'd97;
      header_done <= 1'b0;
    end else if (ring_go && straddle && !second) begin
      second <= 1'b1;
    end else if (ring_go || (read_go && stage == STAGE_MIDDLE)) begin
      second <= 1'b0;
      input_index <= input_index + 3'd1;
      if (input_index == 3'd7) begin
        pair <= pair + 3'd1;
        reader_done <= pair == 3'd7;
      end
    end else if (read_go && read_header) begin
      header_done <= 1'b1;
    end else if (read_go) begin
      header_done <= header_done & !point[0];
      point <= point + 7'd1;
      point_bin <= (point_bin == 7'd127) ? 7'd1 : point_bin + 7'd1;
      reader_done <= point == last_point;
    end
  end

  // RING PORT
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      ring_rd <= 1'b0;
      ring_run <= 4'd0;
    end else begin
      ring_rd <= ring_go;
      ring_run <= ring_go ? ring_run + 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (ring_go) begin
      ring_rd_addr <= (straddle && second) ? sample[11:2] + 10'd1 : sample[11:2];
    end
  end

  // READ TAGS
  // Work memory data are registered two cycles after the access and ring data
  // three cycles after ring_rd, so tag 2 goes with work data and tag 3 with ring data.
  logic [3:0]      tag_valid;
  logic [3:0]      tag_save;          // first word of a straddling pair
  logic [3:0]      tag_header;
  logic [3:0][1:0] tag_select;        // sample pair in the ring word, 3 for a straddling pair
  logic [3:0][6:0] tag_index;         // radix-8 input, or point of the last stage
  logic [3:0]      tag_subtract;
  logic [3:0]      tag_completes;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid[0] <= ring_go || read_go;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2] && stage == STAGE_LOAD;
    end
  end

  // Each tag stage loads only behind a valid read, so idle tags stay still.
  always_ff @(posedge unit_clock) begin
    if (ring_go || read_go) begin
      tag_save[0] <= straddle && !second;
      tag_header[0] <= read_header;
      tag_select[0] <= sample_phase;
      tag_index[0] <= (stage == STAGE_LAST) ? point : {4'd0, input_index};
      tag_subtract[0] <= point_bin[6];
      tag_completes[0] <= read_completes;
    end
    for (int i = 1; i < 4; i++) begin
      if (tag_valid[i - 1]) begin
        tag_save[i] <= tag_save[i - 1];
        tag_header[i] <= tag_header[i - 1];
        tag_select[i] <= tag_select[i - 1];
        tag_index[i] <= tag_index[i - 1];
        tag_subtract[i] <= tag_subtract[i - 1];
        tag_completes[i] <= tag_completes[i - 1];
      end
    end
  end

  // WORK MEMORY PORT
  logic        port_write;
  logic [6:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] write_data;
  logic [6:0]  write_address;
  logic [63:0] work_rdata;
  logic [63:0] read_data;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      port_read <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_read <= lane_cycle ? lane_rd : read_go;
      port_write <= !lane_cycle && write_due;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (lane_cycle && lane_rd) begin
      port_address <= {2'b11, lane_rd_addr};
    end else if (!lane_cycle && write_due) begin
      port_address <= write_address;
    end else if (read_go) begin
      port_address <= read_address;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!lane_cycle && write_due) begin
      port_data <= write_data;
    end
  end

  ncs_sram_128x64 u_work (
    .clk   (unit_clock),
    .scan_en (scan_en),
    .read  (port_read),
    .write (port_write),
    .addr  (port_address),
    .wdata (port_data),
    .rdata (work_rdata)
  );

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      read_delay <= 1'b0;
    end else begin
      read_delay <= port_read;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (read_delay) begin
      read_data <= work_rdata;
    end
  end

  assign lane_rd_data = read_data;

  // BUTTERFLY INPUTS
  logic [31:0]        saved_sample;
  logic [31:0]        ring_first;
  logic [31:0]        ring_second;
  logic               butterfly_valid;
  logic [2:0]         butterfly_index;
  logic signed [15:0] lane0_i;
  logic signed [15:0] lane0_q;
  logic signed [15:0] lane1_i;
  logic signed [15:0] lane1_q;

  always_ff @(posedge lane_clock) begin
    if (tag_valid[3] && tag_save[3]) begin
      saved_sample <= ring_rd_data[127:96];
    end
  end

  always_comb begin
    case (tag_select[3])
      2'd0: {ring_second, ring_first} = ring_rd_data[63:0];
      2'd1: {ring_second, ring_first} = ring_rd_data[95:32];
      2'd2: {ring_second, ring_first} = ring_rd_data[127:64];
      default: {ring_second, ring_first} = {ring_rd_data[31:0], saved_sample};
    endcase
  end

  // The stage register fans out too far to steer 64 input bits, so each lane
  // gets its own copy of the load-stage flag.
  logic [1:0] ring_input;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      ring_input <= 2'b00;
    end else if (fft_start) begin
      ring_input <= 2'b11;
    end else if (stage_end) begin
      ring_input <= 2'b00;
    end
  end

  always_comb begin
    if (stage == STAGE_LOAD) begin
      butterfly_valid = tag_valid[3] && !tag_save[3];
      butterfly_index = tag_index[3][2:0];
    end else begin
      butterfly_valid = tag_valid[2] && stage == STAGE_MIDDLE;
      butterfly_index = tag_index[2][2:0];
    end
    {lane0_i, lane0_q} = ring_input[0] ? ring_first : read_data[31:0];
    {lane1_i, lane1_q} = ring_input[1] ? ring_second : read_data[63:32];
  end

  // RADIX-8 LANES
  logic               middle;
  logic [2:0]         drain_index;
  logic signed [15:0] bank0_i;
  logic signed [15:0] bank0_q;
  logic signed [15:0] bank1_i;
  logic signed [15:0] bank1_q;
  logic               lane0_active;
  logic               lane1_active;
  logic               butterfly_complete;
  logic               unused_complete;

  assign middle = stage == STAGE_MIDDLE;

  ncs_fft_radix8 u_lane0 (
    .clk       (lane_clock),
    .reset     (reset),
    .in_valid  (butterfly_valid),
    .in_index  (butterfly_index),
    .in_i      (lane0_i),
    .in_q      (lane0_q),
    .middle    (middle),
    .out_index (drain_index),
    .out_i     (bank0_i),
    .out_q     (bank0_q),
    .active    (lane0_active),
    .complete  (butterfly_complete)
  );

  ncs_fft_radix8 u_lane1 (
    .clk       (lane_clock),
    .reset     (reset),
    .in_valid  (butterfly_valid),
    .in_index  (butterfly_index),
    .in_i      (lane1_i),
    .in_q      (lane1_q),
    .middle    (middle),
    .out_index (drain_index),
    .out_i     (bank1_i),
    .out_q     (bank1_q),
    .active    (lane1_active),
    .complete  (unused_complete)
  );

  // DRAIN
  // The output bank empties one word per cycle, except where the write would
  // land in the lanes' cycle three cycles later.
  logic       drain_go;
  logic [2:0] drain_pair;
  logic [2:0] complete_pair;
  logic [6:0] exponent0;
  logic [6:0] exponent1;
  logic [6:0] step0;
  logic [6:0] step1;

  assign drain_go = drain_count != 4'd0 && phase != DRAIN_BLOCKED;
  assign step0 = middle ? 7'd0 : {3'd0, drain_pair, 1'b0};
  assign step1 = middle ? 7'd8 : {3'd0, drain_pair, 1'b1};

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      drain_count <= 4'd0;
      complete_pair <= 3'd0;
    end else begin
      if (butterfly_complete) begin
        drain_count <= 4'd8;
        complete_pair <= complete_pair + 3'd1;
      end else if (drain_go) begin
        drain_count <= drain_count - 4'd1;
      end
      if (fft_start || stage_end) begin
        complete_pair <= 3'd0;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (butterfly_complete) begin
      drain_index <= 3'd0;
      drain_pair <= complete_pair;
      exponent0 <= 7'd0;
      exponent1 <= 7'd0;
    end else if (drain_go) begin
      drain_index <= drain_index + 3'd1;
      exponent0 <= exponent0 + step0;
      exponent1 <= exponent1 + step1;
    end
  end

  logic signed [15:0] twiddle0_cos;
  logic signed [15:0] twiddle0_sin;
  logic signed [15:0] twiddle1_cos;
  logic signed [15:0] twiddle1_sin;

  ncs_fft_twiddle u_twiddle0 (
    .exponent (exponent0),
    .cosine   (twiddle0_cos),
    .sine     (twiddle0_sin)
  );

  ncs_fft_twiddle u_twiddle1 (
    .exponent (exponent1),
    .cosine   (twiddle1_cos),
    .sine     (twiddle1_sin)
  );

  // LAST STAGE OPERANDS
  logic signed [16:0] radix2_i;
  logic signed [16:0] radix2_q;
  logic signed [15:0] point_i;
  logic signed [15:0] point_q;
  logic signed [8:0]  pss_i;
  logic signed [8:0]  pss_q;
  logic [63:0]        header;
  logic               last_valid;

  always_comb begin
    if (tag_subtract[2]) begin
      radix2_i = 17'($signed(read_data[31:16])) - 17'($signed(read_data[63:48])) + 17'sd1;
      radix2_q = 17'($signed(read_data[15:0])) - 17'($signed(read_data[47:32])) + 17'sd1;
    end else begin
      radix2_i = 17'($signed(read_data[31:16])) + 17'($signed(read_data[63:48])) + 17'sd1;
      radix2_q = 17'($signed(read_data[15:0])) + 17'($signed(read_data[47:32])) + 17'sd1;
    end
  end

  assign point_i = radix2_i[16:1];
  assign point_q = radix2_q[16:1];
  assign last_valid = tag_valid[2] && stage == STAGE_LAST && !tag_header[2];

  ncs_fft_pss_table u_pss_table (
    .root    (root),
    .index   (tag_index[2][5:0]),
    .value_i (pss_i),
    .value_q (pss_q)
  );

  always_ff @(posedge last_clock) begin
    if (tag_valid[2] && stage == STAGE_LAST && tag_header[2]) begin
      header <= read_data;
    end
  end

  // MULTIPLIER OPERANDS
  logic               operand_valid;
  logic               operand_last;
  logic               operand_completes;
  logic [6:0]         operand_point;
  logic [5:0]         operand_address;
  logic signed [15:0] a0_i;
  logic signed [15:0] a0_q;
  logic signed [15:0] b0_i;
  logic signed [15:0] b0_q;
  logic signed [15:0] a1_i;
  logic signed [15:0] a1_q;
  logic signed [15:0] b1_i;
  logic signed [15:0] b1_q;
  logic signed [15:0] a0_i_copy;
  logic signed [15:0] a0_q_copy;
  logic signed [15:0] b0_i_copy;
  logic signed [15:0] b0_q_copy;
  logic signed [15:0] a1_i_copy;
  logic signed [15:0] a1_q_copy;
  logic signed [15:0] b1_i_copy;
  logic signed [15:0] b1_q_copy;
  logic signed [15:0] next_a0_i;
  logic signed [15:0] next_a0_q;
  logic signed [15:0] next_b0_i;
  logic signed [15:0] next_b0_q;

  // A drained point whose twiddle is W^0 skips the multiplier: its value loads
  // only the pass registers, and the operands keep their last values.
  logic operand_load;
  logic operand1_load;
  logic trivial0;
  logic trivial1;

  assign operand_load = drain_go || (last_valid && kind != KIND_CRS);
  assign operand1_load = drain_go;
  assign trivial0 = drain_go && exponent0 == 7'd0;
  assign trivial1 = exponent1 == 7'd0;

  logic               operand1_valid;
  logic               operand0_bypass;
  logic               operand1_bypass;
  logic signed [15:0] pass0_i;
  logic signed [15:0] pass0_q;
  logic signed [15:0] pass1_i;
  logic signed [15:0] pass1_q;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand1_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      operand1_valid <= operand1_load;
    end
  end

  always_comb begin
    if (drain_go) begin
      next_a0_i = bank0_i;
      next_a0_q = bank0_q;
      next_b0_i = twiddle0_cos;
      next_b0_q = twiddle0_sin;
    end else begin
      next_a0_i = point_i;
      next_a0_q = point_q;
      if (kind == KIND_SSS) begin
        {next_b0_i, next_b0_q} = tag_index[2][0] ? header[63:32] : header[31:0];
      end else begin
        next_b0_i = 16'(pss_i);
        next_b0_q = 16'(pss_q);
      end
    end
  end

  // Operands load only when they count, so the multipliers see no toggles in
  // the cycles between drained words and between last-stage points.
  always_ff @(posedge datapath_clock) begin
    if (operand_load) begin
      operand_last <= !drain_go;
      operand_completes <= tag_completes[2];
      operand_point <= tag_index[2];
      operand_address <= middle ? {drain_pair, drain_index} : {drain_index, drain_pair};
      operand0_bypass <= trivial0;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (operand_load && !trivial0) begin
      a0_i <= next_a0_i;
      a0_q <= next_a0_q;
      b0_i <= next_b0_i;
      b0_q <= next_b0_q;
      a0_i_copy <= next_a0_i;
      a0_q_copy <= next_a0_q;
      b0_i_copy <= next_b0_i;
      b0_q_copy <= next_b0_q;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (trivial0) begin
      pass0_i <= bank0_i;
      pass0_q <= bank0_q;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (operand1_load) begin
      operand1_bypass <= trivial1;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (operand1_load && !trivial1) begin
      a1_i <= bank1_i;
      a1_q <= bank1_q;
      b1_i <= twiddle1_cos;
      b1_q <= twiddle1_sin;
      a1_i_copy <= bank1_i;
      a1_q_copy <= bank1_q;
      b1_i_copy <= twiddle1_cos;
      b1_q_copy <= twiddle1_sin;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (operand1_load && trivial1) begin
      pass1_i <= bank1_i;
      pass1_q <= bank1_q;
    end
  end

  // MULTIPLIERS
  logic               multiplied_valid;
  logic               multiplied_last;
  logic               multiplied_completes;
  logic [6:0]         multiplied_point;
  logic [5:0]         multiplied_address;
  logic signed [23:0] product0_i;
  logic signed [23:0] product0_q;
  logic signed [23:0] product1_i;
  logic signed [23:0] product1_q;

  ncs_fft_multiplier u_multiplier0 (
    .clk         (datapath_clock),
    .enable      (operand_valid),
    .a_i         (a0_i),
    .a_i_copy    (a0_i_copy),
    .a_q         (a0_q),
    .a_q_copy    (a0_q_copy),
    .b_i         (b0_i),
    .b_i_copy    (b0_i_copy),
    .b_q         (b0_q),
    .b_q_copy    (b0_q_copy),
    .short_shift (operand_last),
    .bypass      (operand0_bypass),
    .pass_i      (pass0_i),
    .pass_q      (pass0_q),
    .product_i   (product0_i),
    .product_q   (product0_q)
  );

  ncs_fft_multiplier u_multiplier1 (
    .clk         (datapath_clock),
    .enable      (operand1_valid),
    .a_i         (a1_i),
    .a_i_copy    (a1_i_copy),
    .a_q         (a1_q),
    .a_q_copy    (a1_q_copy),
    .b_i         (b1_i),
    .b_i_copy    (b1_i_copy),
    .b_q         (b1_q),
    .b_q_copy    (b1_q_copy),
    .short_shift (1'b0),
    .bypass      (operand1_bypass),
    .pass_i      (pass1_i),
    .pass_q      (pass1_q),
    .product_i   (product1_i),
    .product_q   (product1_q)
  );

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      multiplied_valid <= 1'b0;
    end else begin
      multiplied_valid <= operand_valid;
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (operand_valid) begin
      multiplied_last <= operand_last;
      multiplied_completes <= operand_completes;
      multiplied_point <= operand_point;
      multiplied_address <= operand_address;
    end
  end

  // LAST STAGE RESULTS
  logic               result_valid;
  logic               result_completes;
  logic [6:0]         result_point;
  logic signed [23:0] result_i;
  logic signed [23:0] result_q;
  logic [7:0]         x_i;
  logic [7:0]         x_q;
  logic [47:0]        packed_points;   // earlier points of the word being built
  logic [63:0]        h_word;
  logic [63:0]        x_word;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= multiplied_valid && multiplied_last;
    end
  end

  always_ff @(posedge last_clock) begin
    if (multiplied_valid && multiplied_last) begin
      result_completes <= multiplied_completes;
      result_point <= multiplied_point;
      result_i <= product0_i;
      result_q <= product0_q;
    end
  end

  function automatic logic [7:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd127) begin
      return 8'h7f;
    end else if (value < -24'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  assign x_i = saturate(result_i);
  assign x_q = saturate(result_q);

  always_comb begin
    h_word = {result_i[15:0], result_q[15:0], packed_points[31:0]};
    case (result_point[1:0])
      2'd0: x_word = {48'd0, x_i, x_q};
      2'd1: x_word = {32'd0, x_i, x_q, packed_points[15:0]};
      2'd2: x_word = {16'd0, x_i, x_q, packed_points[31:0]};
      default: x_word = {x_i, x_q, packed_points[47:0]};
    endcase
  end

  always_ff @(posedge last_clock) begin
    if (result_valid) begin
      packed_points <= (kind == KIND_SSS) ? x_word[47:0] : {16'd0, h_word[63:32]};
    end
  end

  // WRITES
  always_comb begin
    write_due = 1'b0;
    write_data = {product1_i[15:0], product1_q[15:0], product0_i[15:0], product0_q[15:0]};
    write_address = {1'b0, multiplied_address};
    if (stage == STAGE_LAST) begin
      write_due = result_valid && result_completes;
      if (kind == KIND_SSS) begin
        write_data = x_word;
        write_address = {2'b11, xbuf, result_point[5:2]};
      end else begin
        write_data = h_word;
        write_address = 7'd64 + {2'd0, result_point[5:1]};
      end
    end else begin
      write_due = multiplied_valid;
    end
  end

  // CRS STREAM
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      crs_valid <= 1'b0;
      crs_last <= 1'b0;
    end else begin
      crs_valid <= last_valid && kind == KIND_CRS;
      crs_last <= last_valid && kind == KIND_CRS && tag_index[2] == 7'd71;
    end
  end

  always_ff @(posedge last_clock) begin
    if (last_valid && kind == KIND_CRS) begin
      crs_index <= tag_index[2];
      crs_i <= point_i;
      crs_q <= point_q;
    end
  end

  assign pipe_empty = tag_valid == 4'd0
                   && !lane0_active
                   && !lane1_active
                   && !butterfly_complete
                   && drain_count == 4'd0
                   && !operand_valid
                   && !operand1_valid
                   && !multiplied_valid
                   && !result_valid;

  // CHECKS
  always_ff @(posedge unit_clock) begin
    if (!reset) begin
      assert (!(fft_start && fft_busy))
        else $error("%m: fft_start while a transform runs");
      assert (!(fft_start && fft_kind == 2'd3))
        else $error("%m: fft_start with an unknown kind");
      assert (!(fft_start && fft_kind == KIND_CRS && h_pending))
        else $error("%m: CRS transform between a PSS transform and its SSS transform");
      assert (!(fft_start && fft_kind == KIND_SSS && !h_pending))
        else $error("%m: SSS transform without a PSS transform before it");
      assert (!(lane_cycle && write_due))
        else $error("%m: own write due in the lanes' cycle");
      assert (!(lane_rd && !lane_cycle))
        else $error("%m: lane_rd outside the cycle after lane_slot");
      assert (!(butterfly_complete && drain_count > {3'd0, drain_go}))
        else $error("%m: radix-8 output bank overwritten before it was drained");
    end
  end

endmodule
