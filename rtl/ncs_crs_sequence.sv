// Scrambling bits of the twelve port 0 pilots of one CRS symbol.
module ncs_crs_sequence (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [4:0]  ns,
  input  logic [3:0]  l,
  input  logic [8:0]  nid,
  output logic        ready,
  output logic [23:0] scramble   // c(208) to c(231)
);

  // JUMP AHEAD
  // Pilot m of the six centre resource blocks uses c(2m + 208) and c(2m + 209),
  // so both m-sequences are advanced by 1,600 + 208 steps. The second one is
  // linear in c_init, and each output bit becomes an XOR over c_init.
  localparam int JUMP = 1808;

  function automatic logic [23:0] first_sequence();
    logic [30:0] window;
    window = 31'd1;
    for (int step = 0; step < JUMP; step++) begin
      window = {window[3] ^ window[0], window[30:1]};
    end
    return window[23:0];
  endfunction

  function automatic logic [23:0][30:0] second_sequence();
    logic [30:0][30:0] window;
    logic [23:0][30:0] rows;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      window[bit_index] = 31'd1 << bit_index;
    end
    for (int step = 0; step < JUMP; step++) begin
      window = {window[3] ^ window[2] ^ window[1] ^ window[0], window[30:1]};
    end
    for (int row = 0; row < 24; row++) begin
      rows[row] = window[row];
    end
    return rows;
  endfunction

  localparam logic [23:0]       FIRST_BITS = first_sequence();
  localparam logic [23:0][30:0] SECOND_ROWS = second_sequence();

  // SEED PRODUCT
  // c_init = 2^10 (7 (ns + 1) + l + 1)(2 NID + 1) + 2 NID + 1. The product is
  // formed by shift and add over ten cycles, so its adder is nine bits wide.
  logic [4:0]  slot;
  logic [3:0]  symbol;
  logic        setup;
  logic [7:0]  multiplicand;
  logic [7:0]  product_high;
  logic [9:0]  product_low;
  logic [8:0]  partial_sum;
  logic [3:0]  remaining;
  logic        jump;
  logic [30:0] c_init;

  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= 1'b0;
      remaining <= '0;
      jump <= 1'b0;
      ready <= 1'b0;
    end else if (load) begin
      slot <= ns;
      symbol <= l;
      setup <= 1'b1;
      jump <= 1'b0;
      ready <= 1'b0;
    end else if (setup) begin
      multiplicand <= 8'({slot, 3'b000}) - 8'(slot) + 8'(symbol) + 8'd8;
      product_high <= '0;
      product_low <= {nid, 1'b1};
      remaining <= 4'd10;
      setup <= 1'b0;
    end else if (remaining != 4'd0) begin
      product_high <= partial_sum[8:1];
      product_low <= {partial_sum[0], product_low[9:1]};
      remaining <= remaining - 4'd1;
      jump <= (remaining == 4'd1);
    end else if (jump) begin
      jump <= 1'b0;
      ready <= 1'b1;
    end
  end

  assign c_init = {3'b000, product_high, product_low, nid, 1'b1};

  // SCRAMBLING BITS
  always_ff @(posedge clk) begin
    if (jump) begin
      for (int row = 0; row < 24; row++) begin
        scramble[row] <= FIRST_BITS[row] ^ (^(SECOND_ROWS[row] & c_init));
      end
    end
  end

endmodule
