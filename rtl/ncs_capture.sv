// Capture writer with carrier-offset derotation and the capture ring.
module ncs_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fe_valid,
  input  logic [31:0]  fe_data,
  input  logic         fe_subframe,
  input  logic [15:0]  cfo_step,
  input  logic         cap_arm,
  input  logic [23:0]  cap_start_time,
  output logic         cap_busy,
  output logic         cap_done,
  output logic [23:0]  sample_time,
  output logic         rot_valid,
  output logic [15:0]  rot_i,
  output logic [15:0]  rot_q,
  output logic         rot_subframe,
  output logic [23:0]  rot_time,
  input  logic         rot_request,     // the PSS correlator takes derotated samples
  input  logic         ring_rd,
  input  logic [9:0]   ring_rd_addr,
  output logic [127:0] ring_rd_data
);

  localparam logic [11:0] WINDOW_SAMPLES = 12'd3840;
  localparam logic [3:0] STEP_LAST = 4'd14;
  localparam logic signed [33:0] ROUNDING = 34'sd16384;

  logic        accepted;
  logic        waiting;
  logic        capturing;
  logic [23:0] start_time;
  logic        start_match;
  logic        rotate_start;
  logic [3:0]  step;
  logic        pack_shift;
  logic [11:0] pack_count;
  logic        write_pending;
  logic        write_last;
  logic [9:0]  write_word;
  logic        write_issue;
  logic        ring_last;
  logic [3:0]  ring_read;
  logic [3:0]  ring_write;
  logic [7:0]  ring_address;
  logic [1:0]  read_bank_issued;
  logic [1:0]  read_bank_returned;
  logic        read_issued;
  logic        read_returned;

  logic        unit_clock;
  logic        input_clock;
  logic        rotate_clock;
  logic        pack_clock;
  logic        read_data_clock;

  // INPUT REGISTERS
  logic [31:0] sample_data;
  logic        sample_subframe;
  logic [23:0] sample_time_held;
  logic        sample_captured;

  // DEROTATION DATAPATH
  logic signed [16:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [32:0] product;
  logic [7:0]         phase_index;
  logic [6:0]         table_index;
  logic [14:0]        table_value;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic signed [16:0] quadrant_i;
  logic signed [16:0] quadrant_q;
  logic [14:0]        cosine;
  logic [14:0]        sine;
  logic signed [33:0] accumulator;
  logic signed [15:0] result_i;
  logic signed [15:0] accumulator_rounded;
  logic [127:0]       pack;

  assign accepted = fe_valid & ~reset;

  // CLOCK GATES
  ncs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | fe_valid | cap_arm | ring_rd | (step != 4'd0) | write_pending | (|ring_read)
                  | (|ring_write) | read_issued | read_returned | rot_valid | cap_done),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  ncs_clock_gate u_input_gate (
    .clk         (unit_clock),
    .enable      (reset | fe_valid),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  ncs_clock_gate u_rotate_gate (
    .clk         (unit_clock),
    .enable      (reset | (step != 4'd0)),
    .test_enable (scan_en),
    .gclk        (rotate_clock)
  );

  ncs_clock_gate u_pack_gate (
    .clk         (unit_clock),
    .enable      (reset | pack_shift),
    .test_enable (scan_en),
    .gclk        (pack_clock)
  );

  ncs_clock_gate u_read_data_gate (
    .clk         (unit_clock),
    .enable      (reset | read_returned),
    .test_enable (scan_en),
    .gclk        (read_data_clock)
  );

  // SAMPLE COUNTER AND ARMING
  assign start_match = waiting & (sample_time == start_time);
  // A sample is derotated only for a consumer: the capture window, or the PSS
  // correlator while a search starts or runs.
  assign rotate_start = accepted & (start_match | (~waiting & (capturing | rot_request)));
  assign cap_busy = waiting | capturing;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      sample_time <= '0;
    end else if (accepted) begin
      sample_time <= sample_time + 24'd1;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (cap_arm) begin
      start_time <= cap_start_time;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      waiting <= 1'b0;
      capturing <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (cap_arm) begin
        waiting <= 1'b1;
        capturing <= 1'b0;
      end else if (accepted && start_match) begin
        waiting <= 1'b0;
        capturing <= 1'b1;
      end else if (|ring_write && ring_last) begin
        capturing <= 1'b0;
        cap_done <= 1'b1;
      end
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge input_clock) begin
    sample_data <= fe_data;
    sample_subframe <= fe_subframe;
    sample_time_held <= sample_time;
  end

  always_ff @(posedge input_clock) begin
    if (reset) begin
      sample_captured <= 1'b0;
    end else begin
      sample_captured <= start_match | (capturing & (pack_count != WINDOW_SAMPLES));
    end
  end

  assign sample_i = sample_data[31:16];
  assign sample_q = sample_data[15:0];

  // DEROTATION SEQUENCE
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      step <= '0;
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= (step == STEP_LAST - 4'd1);
      if (rotate_start) begin
        step <= 4'd1;
      end else if (step == STEP_LAST) begin
        step <= '0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // Multiplier operands: the phase t * cfo_step, then xi c, xq s, xq c and xi s
  always_ff @(posedge rotate_clock) begin
    case (step)
      4'd1: begin
        operand_a <= {1'b0, sample_time_held[15:0]};
        operand_b <= cfo_step;
      end
      4'd6: begin
        operand_a <= rotated_i;
        operand_b <= {1'b0, cosine};
      end
      4'd7: begin
        operand_a <= rotated_q;
        operand_b <= {1'b0, sine};
      end
      4'd8: begin
        operand_a <= rotated_q;
        operand_b <= {1'b0, cosine};
      end
      4'd9: begin
        operand_a <= rotated_i;
        operand_b <= {1'b0, sine};
      end
      default: begin
      end
    endcase
  end

  ncs_pss_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk     (rotate_clock),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // Phase rounded to 1/256 turn, then quadrant and quarter-table offset
  always_ff @(posedge rotate_clock) begin
    if (step == 4'd4) begin
      phase_index <= product[15:8] + {7'd0, product[7]};
    end
  end

  assign table_index = (step == 4'd5) ? {1'b0, phase_index[5:0]} : 7'd64 - {1'b0, phase_index[5:0]};

  ncs_nco_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_comb begin
    case (phase_index[7:6])
      2'd0: begin
        quadrant_i = 17'(sample_i);
        quadrant_q = 17'(sample_q);
      end
      2'd1: begin
        quadrant_i = 17'(sample_q);
        quadrant_q = -17'(sample_i);
      end
      2'd2: begin
        quadrant_i = -17'(sample_i);
        quadrant_q = -17'(sample_q);
      end
      default: begin
        quadrant_i = -17'(sample_q);
        quadrant_q = 17'(sample_i);
      end
    endcase
  end

  always_ff @(posedge rotate_clock) begin
    if (step == 4'd5) begin
      cosine <= table_value;
      rotated_i <= quadrant_i;
      rotated_q <= quadrant_q;
    end
    if (step == 4'd6) begin
      sine <= table_value;
    end
  end

  // Products arrive three steps after their operands
  always_ff @(posedge rotate_clock) begin
    case (step)
      4'd9: accumulator <= 34'(product) + ROUNDING;
      4'd10: accumulator <= accumulator + 34'(product);
      4'd11: accumulator <= 34'(product) + ROUNDING;
      4'd12: accumulator <= accumulator - 34'(product);
      default: begin
      end
    endcase
  end

  always_comb begin
    if (accumulator > 34'sh0_3FFF_FFFF) begin
      accumulator_rounded = 16'sh7FFF;
    end else if (accumulator < -34'sh0_4000_0000) begin
      accumulator_rounded = 16'sh8000;
    end else begin
      accumulator_rounded = accumulator[30:15];
    end
  end

  always_ff @(posedge rotate_clock) begin
    if (step == 4'd11) begin
      result_i <= accumulator_rounded;
    end
    if (step == STEP_LAST - 4'd1) begin
      rot_i <= result_i;
      rot_q <= accumulator_rounded;
      rot_subframe <= sample_subframe;
      rot_time <= sample_time_held;
    end
  end

  // PACKING
  assign pack_shift = (step == STEP_LAST) & sample_captured & capturing;

  always_ff @(posedge pack_clock) begin
    pack <= {rot_i, rot_q, pack[127:32]};
  end

  always_ff @(posedge unit_clock) begin
    if (reset || cap_arm) begin
      pack_count <= '0;
    end else if (pack_shift) begin
      pack_count <= pack_count + 12'd1;
    end
  end

  // RING WRITES
  // A write takes the first cycle without an FFT read. The packed word stays in
  // place until the next sample is packed, at least 40 cycles later.
  assign write_issue = write_pending & ~ring_rd;

  always_ff @(posedge unit_clock) begin
    if (reset || cap_arm) begin
      write_pending <= 1'b0;
    end else if (pack_shift && pack_count[1:0] == 2'd3) begin
      write_pending <= 1'b1;
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (pack_shift && pack_count[1:0] == 2'd3) begin
      write_word <= pack_count[11:2];
      write_last <= (pack_count == WINDOW_SAMPLES - 12'd1);
    end
  end

  // RING PORT REGISTERS
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      ring_read <= '0;
      ring_write <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        ring_read[bank] <= ring_rd & (ring_rd_addr[9:8] == 2'(bank));
        ring_write[bank] <= write_issue & (write_word[9:8] == 2'(bank));
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (ring_rd) begin
      ring_address <= ring_rd_addr[7:0];
    end else if (write_issue) begin
      ring_address <= write_word[7:0];
      ring_last <= write_last;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_ring
    logic [127:0] rdata;

    ncs_sram_256x128 u_ring (
      .clk   (clk),
      .scan_en (scan_en),
      .read  (ring_read[bank]),
      .write (ring_write[bank]),
      .addr  (ring_address),
      .wdata (pack),
      .rdata (rdata)
    );
  end

  // RING READ PIPELINE
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= ring_rd;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (ring_rd) begin
      read_bank_issued <= ring_rd_addr[9:8];
    end
    if (read_issued) begin
      read_bank_returned <= read_bank_issued;
    end
  end

  always_ff @(posedge read_data_clock) begin
    case (read_bank_returned)
      2'd0: ring_rd_data <= g_ring[0].rdata;
      2'd1: ring_rd_data <= g_ring[1].rdata;
      2'd2: ring_rd_data <= g_ring[2].rdata;
      default: ring_rd_data <= g_ring[3].rdata;
    endcase
  end

  // ASSERTIONS
  for (genvar distance = 1; distance < 40; distance++) begin : g_spacing
    assert property (@(posedge clk) accepted |-> $past(accepted, distance) !== 1'b1)
      else $error("%m: fe_valid again after %0d cycles, fewer than 40", distance);
  end

  always_ff @(posedge unit_clock) begin
    if (!reset) begin
      assert (!(pack_shift && write_pending))
        else $error("%m: ring word overwritten before its write");
    end
  end

endmodule
