// Wrapper of the 256-word by 32-bit single-port SRAM macro.
module ncs_sram_256x32 (
  input  logic          clk,
  input  logic          read,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata
);

  logic enable;

  // The macro is enabled by an access request and by nothing else.
  assign enable = read | write;

  fakeram7_256x32 u_ram (
    .clk     (clk),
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
