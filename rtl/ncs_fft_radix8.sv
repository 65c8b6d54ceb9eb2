// Serial radix-8 butterfly of one FFT lane, eight accumulators and an output bank.
module ncs_fft_radix8 (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic [2:0]         in_index,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               middle,        // middle stage, shift by 3 instead of 4
  input  logic [2:0]         out_index,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               active,
  output logic               complete
);

  // INPUT SUMS
  logic               sum_valid;
  logic [2:0]         sum_index;
  logic signed [15:0] sum_x_i;
  logic signed [15:0] sum_x_q;
  logic signed [16:0] sum_u;              // I + Q
  logic signed [16:0] sum_v;              // Q - I

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_index <= in_index;
      sum_x_i <= in_i;
      sum_x_q <= in_q;
      sum_u <= 17'(in_i) + 17'(in_q);
      sum_v <= 17'(in_q) - 17'(in_i);
    end
  end

  // ROTATION BY 45 DEGREES
  logic               rotate_valid;
  logic [2:0]         rotate_index;
  logic signed [15:0] rotate_x_i;
  logic signed [15:0] rotate_x_q;
  logic signed [16:0] rotate_s;           // (I + Q) / sqrt(2)
  logic signed [16:0] rotate_d;           // (Q - I) / sqrt(2)
  logic signed [34:0] scaled_u;
  logic signed [34:0] scaled_v;

  assign scaled_u = 35'(sum_u) * 35'sd46341 + 35'sd32768;
  assign scaled_v = 35'(sum_v) * 35'sd46341 + 35'sd32768;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rotate_index <= sum_index;
      rotate_x_i <= sum_x_i;
      rotate_x_q <= sum_x_q;
      rotate_s <= scaled_u[32:16];
      rotate_d <= scaled_v[32:16];
    end
  end

  // ACCUMULATORS
  // Output k adds input m rotated by W8^(m k). The rotation picks one of I, Q,
  // s and d for each part and a sign, so every accumulator is a single adder.
  logic signed [19:0] accumulator_i [8];
  logic signed [19:0] accumulator_q [8];
  logic signed [19:0] next_i [8];
  logic signed [19:0] next_q [8];
  logic signed [15:0] bank_i [8];
  logic signed [15:0] bank_q [8];
  logic signed [19:0] rounding;
  logic               last;

  assign rounding = middle ? 20'sd4 : 20'sd8;
  assign last = rotate_index == 3'd7;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0]         exponent;
      logic signed [19:0] base_i;
      logic signed [19:0] base_q;
      logic signed [19:0] term_i;
      logic signed [19:0] term_q;

      exponent = 3'(rotate_index * 3'(k));
      base_i = (rotate_index == 3'd0) ? rounding : accumulator_i[k];
      base_q = (rotate_index == 3'd0) ? rounding : accumulator_q[k];

      case (exponent[1:0])
        2'd0: term_i = 20'(rotate_x_i);
        2'd1: term_i = 20'(rotate_s);
        2'd2: term_i = 20'(rotate_x_q);
        default: term_i = 20'(rotate_d);
      endcase

      case (exponent[1:0])
        2'd0: term_q = 20'(rotate_x_q);
        2'd1: term_q = 20'(rotate_d);
        2'd2: term_q = 20'(rotate_x_i);
        default: term_q = 20'(rotate_s);
      endcase

      next_i[k] = exponent[2] ? base_i - term_i : base_i + term_i;
      next_q[k] = (exponent[2] ^ exponent[1]) ? base_q - term_q : base_q + term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      for (int k = 0; k < 8; k++) begin
        accumulator_i[k] <= next_i[k];
        accumulator_q[k] <= next_q[k];
      end
    end
  end

  // OUTPUT BANK
  always_ff @(posedge clk) begin
    if (rotate_valid && last) begin
      for (int k = 0; k < 8; k++) begin
        bank_i[k] <= middle ? 16'(next_i[k] >>> 3) : 16'(next_i[k] >>> 4);
        bank_q[k] <= middle ? 16'(next_q[k] >>> 3) : 16'(next_q[k] >>> 4);
      end
    end
  end

  assign out_i = bank_i[out_index];
  assign out_q = bank_q[out_index];
  assign active = sum_valid | rotate_valid;
  assign complete = rotate_valid & last;

endmodule
