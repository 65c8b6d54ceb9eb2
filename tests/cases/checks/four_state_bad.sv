// Top with the ports of ncs_top whose interrupt flop is never reset.
module ncs_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        fe_subframe,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        irq,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_valid) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= apb_psel & apb_penable;
      apb_pslverr <= 1'b0;
    end
  end

  assign irq = pending;
  assign rpt_data = '0;
  assign apb_prdata = '0;
  assign scan_out = '0;

endmodule
