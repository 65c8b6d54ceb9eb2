// Square of an 18-bit magnitude in two pipeline stages.
module ncs_crs_square (
  input  logic        clk,
  input  logic        enable_first,
  input  logic        enable_second,
  input  logic [17:0] value,
  output logic [35:0] square
);

  // PARTIAL PRODUCTS
  // value = high 2^12 + middle 2^6 + low, so the square is six small products.
  logic [5:0]  high;
  logic [5:0]  middle;
  logic [5:0]  low;
  logic [11:0] high_square;
  logic [11:0] middle_square;
  logic [11:0] low_square;
  logic [11:0] high_middle;
  logic [11:0] high_low;
  logic [11:0] middle_low;

  assign high = value[17:12];
  assign middle = value[11:6];
  assign low = value[5:0];

  always_ff @(posedge clk) begin
    if (enable_first) begin
      high_square <= high * high;
      middle_square <= middle * middle;
      low_square <= low * low;
      high_middle <= high * middle;
      high_low <= high * low;
      middle_low <= middle * low;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    if (enable_second) begin
      square <= {high_square, middle_square, low_square}
              + ({24'd0, high_middle} << 19)
              + ({24'd0, high_low} << 13)
              + ({24'd0, middle_low} << 7);
    end
  end

endmodule
