// Signed multiplier in two pipeline stages, carry-save tree then carry-propagate adder.
module ncs_pss_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 8
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

  // Rows left after a number of 3:2 compression levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [WIDTH-1:0] partial [ROWS];
  logic [WIDTH-1:0] a_extended;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  // PARTIAL PRODUCTS
  assign a_extended = WIDTH'(a);

  for (genvar row = 0; row < B_WIDTH - 1; row++) begin : g_row
    assign partial[row] = b[row] ? (a_extended << row) : '0;
  end

  // The sign bit of b weighs -2^(B_WIDTH-1): its row is the inverted multiplicand
  // plus a correction bit in a row of its own.
  assign partial[B_WIDTH-1] = b[B_WIDTH-1] ? (~a_extended << (B_WIDTH - 1)) : '0;
  assign partial[B_WIDTH] = WIDTH'(b[B_WIDTH-1]) << (B_WIDTH - 1);

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;

    logic [WIDTH-1:0] rows_in [INPUTS];
    logic [WIDTH-1:0] rows_out [INPUTS-GROUPS];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS-1].rows_out[0];
    carry_row <= g_level[LEVELS-1].rows_out[1];
  end

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
