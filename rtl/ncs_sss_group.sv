// SSS lane group: eight lanes behind their own clock gate and broadcast registers.
module ncs_sss_group #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,

  // unpacked subcarrier
  input  logic        unpack_run,
  input  logic [5:0]  unpack_slot,
  input  logic [15:0] unpack_value,

  // sequence timeline
  input  logic        seq_run,
  input  logic        seq_zero,
  input  logic        seq_odd,
  input  logic [5:0]  c_window,
  input  logic        load,
  input  logic        load_swap,

  // next hypothesis of a lane pair
  input  logic        record_write,
  input  logic [5:0]  record_pair,
  input  logic [4:0]  record_s0,
  input  logic [4:0]  record_s1,
  input  logic [4:0]  record_z0,
  input  logic [4:0]  record_z1,
  input  logic [1:0]  record_nid2,
  input  logic        record_valid,

  // result read
  input  logic [2:0]  lane_select,
  output logic [27:0] group_result        // {I, Q} of the selected lane
);

  logic group_clk;

  ncs_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (reset | enable),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  // BROADCAST REGISTERS
  logic        data_run;
  logic        data_latch;
  logic [7:0]  data_i;
  logic [7:0]  data_q;
  logic        seq_run_q;
  logic        seq_first;
  logic        odd;
  logic [2:0]  seq_c;
  logic        seq_load;
  logic        swap;
  logic [3:0]  pair_write;
  logic [4:0]  next_s0;
  logic [4:0]  next_s1;
  logic [4:0]  next_z0;
  logic [4:0]  next_z1;
  logic [1:0]  next_nid2;
  logic        next_valid;
  logic [2:0]  select;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      data_run <= 1'b0;
      data_latch <= 1'b0;
      seq_run_q <= 1'b0;
      seq_first <= 1'b0;
      seq_load <= 1'b0;
      pair_write <= '0;
    end else begin
      data_run <= unpack_run;
      data_latch <= unpack_run && unpack_slot == 6'd62;
      seq_run_q <= seq_run;
      seq_first <= seq_run && seq_zero;
      seq_load <= load;
      for (int pair = 0; pair < 4; pair++) begin
        pair_write[pair] <= record_write && record_pair == 6'(4 * GROUP + pair);
      end
    end
  end

  // The odd subcarriers take c1, which is c0 three chips on.
  always_ff @(posedge group_clk) begin
    data_i <= unpack_value[15:8];
    data_q <= unpack_value[7:0];
    odd <= seq_odd;
    seq_c <= seq_odd ? c_window[5:3] : c_window[2:0];
    swap <= load_swap;
    next_s0 <= record_s0;
    next_s1 <= record_s1;
    next_z0 <= record_z0;
    next_z1 <= record_z1;
    next_nid2 <= record_nid2;
    next_valid <= record_valid;
    select <= lane_select;
  end

  // LANES
  logic [13:0] result_i [8];
  logic [13:0] result_q [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ncs_sss_lane #(
      .HALF_FRAME (1'(lane % 2))
    ) u_lane (
      .clk          (group_clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .data_run     (data_run),
      .data_latch   (data_latch),
      .data_i       (data_i),
      .data_q       (data_q),
      .seq_run      (seq_run_q),
      .seq_first    (seq_first),
      .seq_odd      (odd),
      .seq_c        (seq_c),
      .seq_load     (seq_load),
      .swap         (swap),
      .record_write (pair_write[lane / 2]),
      .record_s0    (next_s0),
      .record_s1    (next_s1),
      .record_z0    (next_z0),
      .record_z1    (next_z1),
      .record_nid2  (next_nid2),
      .record_valid (next_valid),
      .result_i     (result_i[lane]),
      .result_q     (result_q[lane])
    );
  end

  // RESULT READ
  always_ff @(posedge group_clk) begin
    group_result <= {result_i[select], result_q[select]};
  end

endmodule
