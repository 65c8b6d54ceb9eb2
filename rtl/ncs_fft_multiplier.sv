// Two-stage complex multiplier of the FFT, a times conj(b) with a rounded right shift.
module ncs_fft_multiplier (
  input  logic               clk,
  input  logic               enable,        // operands valid
  input  logic signed [15:0] a_i,           // with b_i
  input  logic signed [15:0] a_i_copy,      // with b_q
  input  logic signed [15:0] a_q,           // with b_q
  input  logic signed [15:0] a_q_copy,      // with b_i
  input  logic signed [15:0] b_i,           // with a_i
  input  logic signed [15:0] b_i_copy,      // with a_q
  input  logic signed [15:0] b_q,           // with a_q
  input  logic signed [15:0] b_q_copy,      // with a_i
  input  logic               short_shift,   // shift by 8 instead of 14
  input  logic               bypass,        // twiddle W^0, pass a through
  input  logic signed [15:0] pass_i,
  input  logic signed [15:0] pass_q,
  output logic signed [23:0] product_i,
  output logic signed [23:0] product_q
);

  // PARTIAL PRODUCTS
  // Each 16 by 16 product is split on the halves of b, so the first stage holds
  // two 16 by 8 products and the second stage only adds. Every operand comes in
  // two register copies, one for each product that uses it, to halve the fanout
  // of the operand flops. A product by W^0 is the operand itself, so it passes
  // in registers of its own and the partial products hold still.
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] qi_high;
  logic signed [24:0] iq_low;
  logic signed [23:0] iq_high;
  logic               held_short_shift;
  logic               held_bypass;
  logic signed [15:0] held_pass_i;
  logic signed [15:0] held_pass_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      held_bypass <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && bypass) begin
      held_pass_i <= pass_i;
      held_pass_q <= pass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && !bypass) begin
      ii_low <= a_i * $signed({1'b0, b_i[7:0]});
      ii_high <= a_i * $signed(b_i[15:8]);
      qq_low <= a_q * $signed({1'b0, b_q[7:0]});
      qq_high <= a_q * $signed(b_q[15:8]);
      qi_low <= a_q_copy * $signed({1'b0, b_i_copy[7:0]});
      qi_high <= a_q_copy * $signed(b_i_copy[15:8]);
      iq_low <= a_i_copy * $signed({1'b0, b_q_copy[7:0]});
      iq_high <= a_i_copy * $signed(b_q_copy[15:8]);
      held_short_shift <= short_shift;
    end
  end

  // SUMS
  logic signed [33:0] rounding;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  assign rounding = held_short_shift ? 34'sd128 : 34'sd8192;
  assign sum_i = ((34'(ii_high) + 34'(qq_high)) <<< 8) + 34'(ii_low) + 34'(qq_low) + rounding;
  assign sum_q = ((34'(qi_high) - 34'(iq_high)) <<< 8) + 34'(qi_low) - 34'(iq_low) + rounding;
  always_comb begin
    if (held_bypass) begin
      product_i = 24'(held_pass_i);
      product_q = 24'(held_pass_q);
    end else if (held_short_shift) begin
      product_i = 24'(sum_i >>> 8);
      product_q = 24'(sum_q >>> 8);
    end else begin
      product_i = 24'(sum_i >>> 14);
      product_q = 24'(sum_q >>> 14);
    end
  end

endmodule
