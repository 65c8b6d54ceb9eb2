// Resets the block, idles it and counts unknown control outputs.
module tb_four_state;

  localparam int CYCLES = 400;
  localparam int SETTLE = 8;  // core cycles after rst_n rises before outputs are judged

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.47 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // IDLE INPUTS
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        irq;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  ncs_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_valid    (1'b0),
    .fe_data     (32'd0),
    .fe_subframe (1'b0),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (1'b1),
    .irq         (irq),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // UNKNOWN COUNTS
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_rpt_valid = 0;
  int unknown_irq = 0;
  int unknown_scan_out = 0;
  int unknown_apb_pready = 0;
  int unknown_apb_pslverr = 0;
  logic judged = 1'b0;

  always @(negedge clk) begin
    if (judged) begin
      core_samples++;
      unknown_rpt_valid += $isunknown(rpt_valid);
      unknown_irq += $isunknown(irq);
      unknown_scan_out += $isunknown(scan_out);
    end
  end

  always @(negedge pclk) begin
    if (judged) begin
      apb_samples++;
      unknown_apb_pready += $isunknown(apb_pready);
      unknown_apb_pslverr += $isunknown(apb_pslverr);
    end
  end

  // RESET AND IDLE RUN
  initial begin
    repeat (12) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE) @(posedge clk);
    judged = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("four_state: rpt_valid unknown %0d of %0d", unknown_rpt_valid, core_samples);
    $display("four_state: irq unknown %0d of %0d", unknown_irq, core_samples);
    $display("four_state: scan_out unknown %0d of %0d", unknown_scan_out, core_samples);
    $display("four_state: apb_pready unknown %0d of %0d", unknown_apb_pready, apb_samples);
    $display("four_state: apb_pslverr unknown %0d of %0d", unknown_apb_pslverr, apb_samples);
    $display("four_state: end");
    $finish;
  end

endmodule
