// SSS hypothesis generator: sequence states of the next pass, one lane pair a cycle.
module ncs_sss_hypothesis #(
  parameter int LANES = 32
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       request,             // a pass has taken its records
  output logic       busy,

  output logic       record_write,
  output logic [5:0] record_pair,
  output logic [4:0] record_s0,
  output logic [4:0] record_s1,
  output logic [4:0] record_z0,
  output logic [4:0] record_z1,
  output logic [1:0] record_nid2,
  output logic       record_valid
);

  localparam int PAIRS = LANES / 2;
  localparam int PASSES = (1008 + LANES - 1) / LANES;
  localparam logic [4:0] S_TAPS = 5'b00101;
  localparam logic [4:0] Z_TAPS = 5'b10111;

  // Bit k of the result is x(k) of the m-sequence with x(0..4) = 0, 0, 0, 0, 1,
  // so bits m to m + 4 are the generator state that starts the sequence at m.
  function automatic logic [35:0] chips(input logic [4:0] taps);
    logic [35:0] bits;
    bits = 36'd0;
    bits[4] = 1'b1;
    for (int index = 0; index < 31; index++) begin
      bits[index + 5] = ^(bits[index +: 5] & taps);
    end
    return bits;
  endfunction

  localparam logic [35:0] S_CHIPS = chips(S_TAPS);
  localparam logic [35:0] Z_CHIPS = chips(Z_TAPS);

  // PASS SEQUENCE
  logic       pending;
  logic       running;
  logic [5:0] pass;
  logic [5:0] pair;
  logic [9:0] nid;
  logic [1:0] nid2;
  logic [4:0] m0;
  logic [2:0] distance;                   // m1 - m0

  // NID1 counts through table 6.11.2.1-1 as runs of m0 = 0, 1, 2 ... at a
  // fixed distance m1 - m0 of 1 to 7, each run ending where m1 reaches 30.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b1;
      running <= 1'b0;
      pass <= '0;
      pair <= '0;
      nid <= '0;
      nid2 <= '0;
      m0 <= '0;
      distance <= 3'd1;
    end else if (!running) begin
      if (pending || request) begin
        pending <= 1'b0;
        running <= 1'b1;
        pair <= '0;
        if (pass == 6'd0) begin
          nid <= '0;
          nid2 <= '0;
          m0 <= '0;
          distance <= 3'd1;
        end
      end
    end else begin
      pair <= pair + 6'd1;
      nid <= nid + 10'd1;
      if (nid2 == 2'd2) begin
        nid2 <= 2'd0;
        if (m0 + 5'(distance) == 5'd30) begin
          m0 <= '0;
          distance <= distance + 3'd1;
        end else begin
          m0 <= m0 + 5'd1;
        end
      end else begin
        nid2 <= nid2 + 2'd1;
      end
      if (pair == 6'(PAIRS - 1)) begin
        running <= 1'b0;
        pass <= (pass == 6'(PASSES - 1)) ? 6'd0 : pass + 6'd1;
      end
    end
  end

  // STATE LOOKUP
  logic [4:0] m1;

  assign m1 = m0 + 5'(distance);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= 1'b0;
    end else begin
      record_write <= running;
    end
  end

  always_ff @(posedge clk) begin
    record_pair <= pair;
    record_s0 <= S_CHIPS[6'(m0) +: 5];
    record_s1 <= S_CHIPS[6'(m1) +: 5];
    record_z0 <= Z_CHIPS[6'(m0[2:0]) +: 5];
    record_z1 <= Z_CHIPS[6'(m1[2:0]) +: 5];
    record_nid2 <= nid2;
    record_valid <= nid < 10'd504;
  end

  assign busy = pending | running | record_write;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(request && running))
        else $error("%m: records requested before the last pass had its own");
    end
  end

endmodule
