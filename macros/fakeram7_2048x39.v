// Behavioral model of the fakeram7_2048x39 SRAM macro with a plain write.
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input            we_in,
  input      [38:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [38:0] mem [0:2047];

  // Read data is valid for the one cycle after an access and unknown
  // otherwise, so a consumer that registers it late is caught.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
