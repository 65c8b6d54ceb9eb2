// Drives the flow's routed gcd example through the workloads of the power check.
module tb_gcd_power;

  localparam int CYCLES = 2000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [31:0] req_msg = '0;
  logic        req_val = 1'b0;
  logic        req_rdy;
  logic [15:0] resp_msg;
  logic        resp_val;
  string       workload;
  int          gap;

  always #0.155 clk = ~clk;

  gcd u_dut (
    .clk      (clk),
    .reset    (reset),
    .req_msg  (req_msg),
    .req_val  (req_val),
    .req_rdy  (req_rdy),
    .resp_msg (resp_msg),
    .resp_val (resp_val),
    .resp_rdy (1'b1)
  );

  // REQUESTS
  // A request follows the last one after a gap of idle cycles, and the idle
  // workload sends none.
  initial begin
    if (!$value$plusargs("workload=%s", workload)) begin
      $fatal(1, "tb_gcd_power: no +workload");
    end
    case (workload)
      "full_load": gap = 0;
      "measure": gap = 40;
      "idle": gap = -1;
      default: $fatal(1, "tb_gcd_power: unknown workload %s", workload);
    endcase

    repeat (4) @(negedge clk);
    reset = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (req_val && req_rdy) begin
        req_val = 1'b0;
        repeat (gap) @(negedge clk);
      end
      if (gap >= 0 && !req_val) begin
        req_msg = $urandom();
        req_val = 1'b1;
      end
    end
    $display("tb_gcd_power: %s done", workload);
    $finish;
  end

endmodule
