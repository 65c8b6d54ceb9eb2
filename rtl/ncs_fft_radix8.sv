// Radix-8 butterfly of one FFT lane, a double input buffer and a radix-2 cubed sum tree.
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

  // INPUT BUFFERS
  // One buffer fills while the sum tree reads the other, so the tree and the
  // drain see a still buffer and every buffer slot loads once a butterfly.
  // Inputs 1 to 7 go straight into the filling buffer. Input 0 waits one cycle
  // in the sum stage, because the next butterfly's input 0 may arrive while the
  // previous butterfly in that buffer drains its last output. The read buffer
  // changes once the butterfly completes.
  logic               fill;
  logic               read_bank;
  logic signed [15:0] buffer_i [2][8];
  logic signed [15:0] buffer_q [2][8];
  logic signed [16:0] buffer_s [2][4];    // rotated odd inputs 1, 3, 5, 7
  logic signed [16:0] buffer_d [2][4];

  // SUM STAGE
  // The sums for the 45-degree rotation are formed only for odd inputs, the
  // only ones whose rotation is not a choice of I and Q.
  logic               sum_valid;
  logic               sum_bank;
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
      fill <= 1'b0;
      read_bank <= 1'b1;
    end else begin
      sum_valid <= in_valid;
      rotate_valid <= sum_valid;
      rotate_last <= sum_valid && sum_index == 3'd7;
      if (in_valid && in_index == 3'd7) begin
        fill <= !fill;
      end
      if (rotate_valid && rotate_last) begin
        read_bank <= !fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_index <= in_index;
      sum_bank <= fill;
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

  // BUFFER WRITES
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (sum_valid && sum_index == 3'd0 && sum_bank == 1'(bank)) begin
        buffer_i[bank][0] <= first_i;
        buffer_q[bank][0] <= first_q;
      end
      for (int m = 1; m < 8; m++) begin
        if (in_valid && in_index == 3'(m) && fill == 1'(bank)) begin
          buffer_i[bank][m] <= in_i;
          buffer_q[bank][m] <= in_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int j = 0; j < 4; j++) begin
        if (sum_valid && sum_index == 3'(2 * j + 1) && sum_bank == 1'(bank)) begin
          buffer_s[bank][j] <= rotated_s;
          buffer_d[bank][j] <= rotated_d;
        end
      end
    end
  end

  // FIRST LEVEL
  // Sums are kept to 20 bits. The outputs use bits 19:3 at most, and they are
  // exact modulo 2^20 whatever the order of the additions.
  logic signed [19:0] x_i [8];
  logic signed [19:0] x_q [8];
  logic signed [19:0] s [4];
  logic signed [19:0] d [4];
  logic signed [19:0] rounding;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      x_i[m] = 20'(buffer_i[read_bank][m]);
      x_q[m] = 20'(buffer_q[read_bank][m]);
    end
    for (int j = 0; j < 4; j++) begin
      s[j] = 20'(buffer_s[read_bank][j]);
      d[j] = 20'(buffer_d[read_bank][j]);
    end
  end

  assign rounding = middle ? 20'sd4 : 20'sd8;

  logic signed [19:0] even_sum_i [2];     // x0 + x4 with the rounding, x2 + x6
  logic signed [19:0] even_sum_q [2];
  logic signed [19:0] even_diff_i [2];    // x0 - x4 with the rounding, x2 - x6
  logic signed [19:0] even_diff_q [2];
  logic signed [19:0] odd_sum_i [2];      // x1 + x5, x3 + x7
  logic signed [19:0] odd_sum_q [2];
  logic signed [19:0] rotated_diff_i [2]; // z1 - z5, z3 - z7
  logic signed [19:0] rotated_diff_q [2];

  always_comb begin
    even_sum_i[0] = x_i[0] + x_i[4] + rounding;
    even_sum_q[0] = x_q[0] + x_q[4] + rounding;
    even_diff_i[0] = x_i[0] - x_i[4] + rounding;
    even_diff_q[0] = x_q[0] - x_q[4] + rounding;
    even_sum_i[1] = x_i[2] + x_i[6];
    even_sum_q[1] = x_q[2] + x_q[6];
    even_diff_i[1] = x_i[2] - x_i[6];
    even_diff_q[1] = x_q[2] - x_q[6];
    odd_sum_i[0] = x_i[1] + x_i[5];
    odd_sum_q[0] = x_q[1] + x_q[5];
    odd_sum_i[1] = x_i[3] + x_i[7];
    odd_sum_q[1] = x_q[3] + x_q[7];
    rotated_diff_i[0] = s[0] - s[2];
    rotated_diff_q[0] = d[0] - d[2];
    rotated_diff_i[1] = s[1] - s[3];
    rotated_diff_q[1] = d[1] - d[3];
  end

  // SECOND LEVEL
  // even_i[k] and even_q[k] are the 4-point DFT of the even inputs at k. The
  // odd inputs give their 4-point DFT at k = 0 and 2 from the plain inputs and
  // at k = 1 and 3 from the rotated ones.
  logic signed [19:0] even_i [4];
  logic signed [19:0] even_q [4];
  logic signed [19:0] odd_i [4];
  logic signed [19:0] odd_q [4];

  always_comb begin
    even_i[0] = even_sum_i[0] + even_sum_i[1];
    even_q[0] = even_sum_q[0] + even_sum_q[1];
    even_i[2] = even_sum_i[0] - even_sum_i[1];
    even_q[2] = even_sum_q[0] - even_sum_q[1];
    even_i[1] = even_diff_i[0] + even_diff_q[1];
    even_q[1] = even_diff_q[0] - even_diff_i[1];
    even_i[3] = even_diff_i[0] - even_diff_q[1];
    even_q[3] = even_diff_q[0] + even_diff_i[1];
    odd_i[0] = odd_sum_i[0] + odd_sum_i[1];
    odd_q[0] = odd_sum_q[0] + odd_sum_q[1];
    odd_i[2] = odd_sum_i[0] - odd_sum_i[1];
    odd_q[2] = odd_sum_q[0] - odd_sum_q[1];
    odd_i[1] = rotated_diff_i[0] + rotated_diff_q[1];
    odd_q[1] = rotated_diff_q[0] - rotated_diff_i[1];
    odd_i[3] = rotated_diff_i[0] - rotated_diff_q[1];
    odd_q[3] = rotated_diff_q[0] + rotated_diff_i[1];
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
  // The read buffer may take a write only at the edge where it stops being read.
  logic read_bank_written;

  assign read_bank_written = (in_valid && in_index != 3'd0 && fill == read_bank)
                          || (sum_valid && (sum_index == 3'd0 || sum_index[0]) && sum_bank == read_bank);

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_bank_written && !complete))
        else $error("%m: write into the buffer that the sum tree reads");
    end
  end

endmodule
