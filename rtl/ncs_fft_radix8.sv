// Radix-8 butterfly of one FFT lane, an input buffer and a radix-2 cubed sum tree.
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

  // SUM STAGE
  // The sums for the 45-degree rotation are formed only for odd inputs, the
  // only ones whose rotation is not a choice of I and Q.
  logic               sum_valid;
  logic [2:0]         sum_index;
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [16:0] sum_u;              // I + Q
  logic signed [16:0] sum_v;              // Q - I
  logic               rotate_valid;
  logic               rotate_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      rotate_valid <= 1'b0;
      rotate_last <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      rotate_valid <= sum_valid;
      rotate_last <= sum_valid && sum_index == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_index <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_index == 3'd0) begin
      first_i <= in_i;
      first_q <= in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_index[0]) begin
      sum_u <= 17'(in_i) + 17'(in_q);
      sum_v <= 17'(in_q) - 17'(in_i);
    end
  end

  // ROTATION BY 45 DEGREES
  logic signed [34:0] scaled_u;
  logic signed [34:0] scaled_v;
  logic signed [16:0] rotated_s;          // (I + Q) / sqrt(2)
  logic signed [16:0] rotated_d;          // (Q - I) / sqrt(2)

  assign scaled_u = 35'(sum_u) * 35'sd46341 + 35'sd32768;
  assign scaled_v = 35'(sum_v) * 35'sd46341 + 35'sd32768;
  assign rotated_s = scaled_u[32:16];
  assign rotated_d = scaled_v[32:16];

  // INPUT BUFFER
  // Inputs 1 to 7 go straight into the buffer. Input 0 and the rotated inputs
  // follow one cycle later from the sum stage, so that the next butterfly's
  // first writes land no earlier than the edge at which this butterfly's
  // first-level sums are taken.
  logic               x_write [8];
  logic               z_write [4];
  logic signed [15:0] buffer_i [8];
  logic signed [15:0] buffer_q [8];
  logic signed [16:0] buffer_s [4];       // rotated odd inputs 1, 3, 5, 7
  logic signed [16:0] buffer_d [4];

  always_comb begin
    x_write[0] = sum_valid && sum_index == 3'd0;
    for (int m = 1; m < 8; m++) begin
      x_write[m] = in_valid && in_index == 3'(m);
    end
    for (int j = 0; j < 4; j++) begin
      z_write[j] = sum_valid && sum_index == 3'(2 * j + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (x_write[0]) begin
      buffer_i[0] <= first_i;
      buffer_q[0] <= first_q;
    end
    for (int m = 1; m < 8; m++) begin
      if (x_write[m]) begin
        buffer_i[m] <= in_i;
        buffer_q[m] <= in_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (z_write[j]) begin
        buffer_s[j] <= rotated_s;
        buffer_d[j] <= rotated_d;
      end
    end
  end

  // FIRST LEVEL
  // The pair sums are taken into registers when the butterfly completes, so
  // the drain reads still registers while the next butterfly fills the buffer.
  logic signed [17:0] rounding;
  logic signed [17:0] next_even_sum_i [2];      // x0 + x4 with the rounding, x2 + x6
  logic signed [17:0] next_even_sum_q [2];
  logic signed [17:0] next_even_diff_i [2];     // x0 - x4 with the rounding, x2 - x6
  logic signed [17:0] next_even_diff_q [2];
  logic signed [16:0] next_odd_sum_i [2];       // x1 + x5, x3 + x7
  logic signed [16:0] next_odd_sum_q [2];
  logic signed [17:0] next_rotated_diff_i [2];  // z1 - z5, z3 - z7
  logic signed [17:0] next_rotated_diff_q [2];

  assign rounding = middle ? 18'sd4 : 18'sd8;

  always_comb begin
    next_even_sum_i[0] = 18'(buffer_i[0]) + 18'(buffer_i[4]) + rounding;
    next_even_sum_q[0] = 18'(buffer_q[0]) + 18'(buffer_q[4]) + rounding;
    next_even_diff_i[0] = 18'(buffer_i[0]) - 18'(buffer_i[4]) + rounding;
    next_even_diff_q[0] = 18'(buffer_q[0]) - 18'(buffer_q[4]) + rounding;
    next_even_sum_i[1] = 18'(buffer_i[2]) + 18'(buffer_i[6]);
    next_even_sum_q[1] = 18'(buffer_q[2]) + 18'(buffer_q[6]);
    next_even_diff_i[1] = 18'(buffer_i[2]) - 18'(buffer_i[6]);
    next_even_diff_q[1] = 18'(buffer_q[2]) - 18'(buffer_q[6]);
    next_odd_sum_i[0] = 17'(buffer_i[1]) + 17'(buffer_i[5]);
    next_odd_sum_q[0] = 17'(buffer_q[1]) + 17'(buffer_q[5]);
    next_odd_sum_i[1] = 17'(buffer_i[3]) + 17'(buffer_i[7]);
    next_odd_sum_q[1] = 17'(buffer_q[3]) + 17'(buffer_q[7]);
    next_rotated_diff_i[0] = 18'(buffer_s[0]) - 18'(buffer_s[2]);
    next_rotated_diff_q[0] = 18'(buffer_d[0]) - 18'(buffer_d[2]);
    next_rotated_diff_i[1] = 18'(buffer_s[1]) - 18'(buffer_s[3]);
    next_rotated_diff_q[1] = 18'(buffer_d[1]) - 18'(buffer_d[3]);
  end

  logic signed [17:0] even_sum_i [2];
  logic signed [17:0] even_sum_q [2];
  logic signed [17:0] even_diff_i [2];
  logic signed [17:0] even_diff_q [2];
  logic signed [16:0] odd_sum_i [2];
  logic signed [16:0] odd_sum_q [2];
  logic signed [17:0] rotated_diff_i [2];
  logic signed [17:0] rotated_diff_q [2];

  always_ff @(posedge clk) begin
    if (complete) begin
      even_sum_i <= next_even_sum_i;
      even_sum_q <= next_even_sum_q;
      even_diff_i <= next_even_diff_i;
      even_diff_q <= next_even_diff_q;
      odd_sum_i <= next_odd_sum_i;
      odd_sum_q <= next_odd_sum_q;
      rotated_diff_i <= next_rotated_diff_i;
      rotated_diff_q <= next_rotated_diff_q;
    end
  end

  // SECOND LEVEL
  // even_i[k] and even_q[k] are the 4-point DFT of the even inputs at k. The
  // odd inputs give their 4-point DFT at k = 0 and 2 from the plain inputs and
  // at k = 1 and 3 from the rotated ones. Sums are kept to 20 bits: the
  // outputs use bits 19:3 at most, and they are exact modulo 2^20 whatever the
  // order of the additions.
  logic signed [19:0] even_i [4];
  logic signed [19:0] even_q [4];
  logic signed [19:0] odd_i [4];
  logic signed [19:0] odd_q [4];

  always_comb begin
    even_i[0] = 20'(even_sum_i[0]) + 20'(even_sum_i[1]);
    even_q[0] = 20'(even_sum_q[0]) + 20'(even_sum_q[1]);
    even_i[2] = 20'(even_sum_i[0]) - 20'(even_sum_i[1]);
    even_q[2] = 20'(even_sum_q[0]) - 20'(even_sum_q[1]);
    even_i[1] = 20'(even_diff_i[0]) + 20'(even_diff_q[1]);
    even_q[1] = 20'(even_diff_q[0]) - 20'(even_diff_i[1]);
    even_i[3] = 20'(even_diff_i[0]) - 20'(even_diff_q[1]);
    even_q[3] = 20'(even_diff_q[0]) + 20'(even_diff_i[1]);
    odd_i[0] = 20'(odd_sum_i[0]) + 20'(odd_sum_i[1]);
    odd_q[0] = 20'(odd_sum_q[0]) + 20'(odd_sum_q[1]);
    odd_i[2] = 20'(odd_sum_i[0]) - 20'(odd_sum_i[1]);
    odd_q[2] = 20'(odd_sum_q[0]) - 20'(odd_sum_q[1]);
    odd_i[1] = 20'(rotated_diff_i[0]) + 20'(rotated_diff_q[1]);
    odd_q[1] = 20'(rotated_diff_q[0]) - 20'(rotated_diff_i[1]);
    odd_i[3] = 20'(rotated_diff_i[0]) - 20'(rotated_diff_q[1]);
    odd_q[3] = 20'(rotated_diff_q[0]) + 20'(rotated_diff_i[1]);
  end

  // OUTPUT
  // Output k adds the odd part rotated by W8^k, or by W8^(k - 1) for odd k,
  // whose first 45 degrees the rotated inputs already carry.
  logic [1:0]         quarter;
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign quarter = out_index[2:1];
  assign base_i = even_i[out_index[1:0]];
  assign base_q = even_q[out_index[1:0]];
  assign term_i = quarter[0] ? odd_q[out_index[1:0]] : odd_i[out_index[1:0]];
  assign term_q = quarter[0] ? odd_i[out_index[1:0]] : odd_q[out_index[1:0]];
  assign sum_i = quarter[1] ? base_i - term_i : base_i + term_i;
  assign sum_q = (quarter[1] ^ quarter[0]) ? base_q - term_q : base_q + term_q;
  assign out_i = middle ? sum_i[18:3] : sum_i[19:4];
  assign out_q = middle ? sum_q[18:3] : sum_q[19:4];

  assign active = sum_valid | rotate_valid;
  assign complete = rotate_valid & rotate_last;

  // CHECKS
  // Between a butterfly's last input and its completion the buffer takes only
  // input 7's rotation, and the next butterfly's inputs wait for the
  // completing edge.
  logic completing;
  logic buffer_written;

  always_ff @(posedge clk) begin
    if (reset || complete) begin
      completing <= 1'b0;
    end else if (in_valid && in_index == 3'd7) begin
      completing <= 1'b1;
    end
  end

  always_comb begin
    buffer_written = 1'b0;
    for (int m = 0; m < 8; m++) begin
      buffer_written = buffer_written | x_write[m];
    end
    for (int j = 0; j < 3; j++) begin
      buffer_written = buffer_written | z_write[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(completing && !complete && buffer_written))
        else $error("%m: buffer written before the butterfly's first-level sums are taken");
    end
  end

endmodule
