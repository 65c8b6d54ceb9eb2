// Samples an asynchronous active-low reset port and gives a synchronous active-high reset.
module ncs_reset_sync (
  input  logic clk,
  input  logic reset_n_port,
  output logic reset
);

  logic stage1;
  logic stage2;

  // No scan flop of the library has an asynchronous reset, so the port is
  // sampled as data. It must stay low for at least 4 cycles of a running clock.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_port;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
