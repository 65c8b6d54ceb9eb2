// Drives the clock-gated example through the workloads of the power check.
module tb_power_example;

  localparam int CYCLES = 1000;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic [3:0] enable = 4'hf;
  logic [3:0] count_out;
  string      workload;

  always #0.47 clk = ~clk;

  power_example u_dut (
    .clk       (clk),
    .reset     (reset),
    .enable    (enable),
    .count_out (count_out)
  );

  // WORKLOADS
  // Every gate is open during reset, so that every flop is reset.
  initial begin
    if (!$value$plusargs("workload=%s", workload)) begin
      $fatal(1, "tb_power_example: no +workload");
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    case (workload)
      "full_load": enable = 4'hf;
      "measure": enable = 4'h1;
      "idle": enable = 4'h0;
      "idle_open": enable = 4'hf;
      default: $fatal(1, "tb_power_example: unknown workload %s", workload);
    endcase
    repeat (CYCLES) @(negedge clk);
    $display("tb_power_example: %s done", workload);
    $finish;
  end

endmodule
