// Wrapper of the 256-word by 128-bit single-port SRAM macro.
module ncs_sram_256x128 #(
  // A user that gates the macro's clock by access itself sets GATE to 0.
  parameter bit GATE = 1'b1
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          read,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic enable;
  logic ram_clock;

  // The macro is enabled by an access request and by nothing else.
  assign enable = read | write;

  // The macro's clock runs only in a cycle that reads or writes it, since its
  // clock pin draws power at every edge, enabled or not. A macro that is not
  // enabled keeps its contents and its read data, so the gate changes no
  // result. In scan shift the test enable opens it, as every other gate.
  if (GATE) begin : g_gate
    ncs_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (ram_clock)
    );
  end else begin : g_free
    assign ram_clock = clk;
  end

  fakeram_256x128 u_ram (
    .clk     (ram_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ACCESS CHECKS
  // Case equality keeps the checks quiet on the unknown requests that
  // precede the first reset edge in a four-state simulation.
  always_ff @(posedge clk) begin
    assert ((read & write) !== 1'b1)
      else $error("%m: read and write in one cycle");
    assert (enable !== 1'b1 || read === 1'b1 || write === 1'b1)
      else $error("%m: enable without an access");
    assert (enable !== 1'b1 || !$isunknown(addr))
      else $error("%m: unknown address in an access");
  end

endmodule
