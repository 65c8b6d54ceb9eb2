// SSS lane: sequence generators and the I and Q sums of one hypothesis per pass.
module ncs_sss_lane #(
  parameter bit HALF_FRAME = 1'b0         // f of every hypothesis this lane tests
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // broadcast, data timeline
  input  logic        data_run,
  input  logic        data_latch,
  input  logic [7:0]  data_i,
  input  logic [7:0]  data_q,

  // broadcast, sequence timeline (one subcarrier ahead)
  input  logic        seq_run,
  input  logic        seq_first,
  input  logic        seq_odd,
  input  logic [2:0]  seq_c,              // c0 or c1 bit for NID2 0, 1, 2
  input  logic        seq_load,
  input  logic        swap,

  // next hypothesis
  input  logic        record_write,
  input  logic [4:0]  record_s0,
  input  logic [4:0]  record_s1,
  input  logic [4:0]  record_z0,
  input  logic [4:0]  record_z1,
  input  logic [1:0]  record_nid2,
  input  logic        record_valid,

  output logic [13:0] result_i,
  output logic [13:0] result_q
);

  localparam logic [4:0] S_TAPS = 5'b00101;
  localparam logic [4:0] Z_TAPS = 5'b10111;

  logic        valid;
  logic        run_enable;
  logic        latch_enable;
  logic        record_enable;
  logic        run_clk;
  logic        latch_clk;
  logic        record_clk;

  // CLOCK GATES
  assign run_enable = reset | seq_load | (valid & (seq_run | data_run));
  assign latch_enable = reset | (valid & data_latch);
  assign record_enable = reset | record_write;

  ncs_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  ncs_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (latch_enable),
    .test_enable (scan_en),
    .gclk        (latch_clk)
  );

  ncs_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  // NEXT HYPOTHESIS
  logic [4:0] next_s0;
  logic [4:0] next_s1;
  logic [4:0] next_z0;
  logic [4:0] next_z1;
  logic [1:0] next_nid2;
  logic       next_valid;

  always_ff @(posedge record_clk) begin
    next_s0 <= record_s0;
    next_s1 <= record_s1;
    next_z0 <= record_z0;
    next_z1 <= record_z1;
    next_nid2 <= record_nid2;
    next_valid <= record_valid;
  end

  // SEQUENCE GENERATORS
  logic       reverse;
  logic [4:0] even_state;                 // s of the even subcarriers
  logic [4:0] odd_state;                  // s of the odd subcarriers
  logic [4:0] z_state;
  logic [1:0] nid2;
  logic       c_bit;
  logic       s_bit;
  logic       sign;
  logic       clear;

  // A lane that tests f = 1, or f = 0 in a swapped sweep, takes m1 for the
  // even subcarriers and m0 for the odd ones, as in subframe 5.
  assign reverse = HALF_FRAME ^ swap;

  always_ff @(posedge run_clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (seq_load) begin
      valid <= next_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    if (seq_load) begin
      even_state <= reverse ? next_s1 : next_s0;
      odd_state <= reverse ? next_s0 : next_s1;
      z_state <= reverse ? next_z1 : next_z0;
      nid2 <= next_nid2;
    end else if (seq_run && seq_odd) begin
      even_state <= {^(even_state & S_TAPS), even_state[4:1]};
      odd_state <= {^(odd_state & S_TAPS), odd_state[4:1]};
      z_state <= {^(z_state & Z_TAPS), z_state[4:1]};
    end
  end

  assign c_bit = nid2[1] ? seq_c[2] : (nid2[0] ? seq_c[1] : seq_c[0]);
  assign s_bit = seq_odd ? odd_state[0] : even_state[0];

  // The clear flag is registered here rather than taken from the group, so
  // that the accumulator loop does not start on a net of 224 loads.
  always_ff @(posedge run_clk) begin
    sign <= s_bit ^ c_bit ^ (seq_odd & z_state[0]);
    clear <= seq_first;
  end

  // ACCUMULATORS
  logic [13:0] sum_i;
  logic [13:0] sum_q;
  logic [13:0] base_i;
  logic [13:0] base_q;
  logic [13:0] term_i;
  logic [13:0] term_q;

  assign base_i = clear ? 14'd0 : sum_i;
  assign base_q = clear ? 14'd0 : sum_q;
  assign term_i = {{6{data_i[7]}}, data_i} ^ {14{sign}};
  assign term_q = {{6{data_q[7]}}, data_q} ^ {14{sign}};

  always_ff @(posedge run_clk) begin
    sum_i <= base_i + term_i + {13'd0, sign};
    sum_q <= base_q + term_q + {13'd0, sign};
  end

  // RESULT LATCH
  always_ff @(posedge latch_clk) begin
    result_i <= sum_i;
    result_q <= sum_q;
  end

endmodule
