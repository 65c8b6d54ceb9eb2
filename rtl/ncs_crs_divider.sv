// Serial restoring divider giving one quotient bit a cycle.
module ncs_crs_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [53:0] numerator,
  input  logic [19:0] denominator,
  output logic        busy,
  output logic [53:0] quotient
);

  logic [19:0] divisor;
  logic [19:0] remainder;
  logic [5:0]  remaining;
  logic [20:0] trial;
  logic [21:0] difference;
  logic        fits;

  // TRIAL SUBTRACTION
  // The numerator bits leave the top of the quotient register while the
  // quotient bits enter at the bottom, so one register holds both.
  assign trial = {remainder, quotient[53]};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits = !difference[21];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      busy <= 1'b1;
      remaining <= 6'd54;
    end else if (busy) begin
      busy <= (remaining != 6'd1);
      remaining <= remaining - 6'd1;
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= denominator;
      remainder <= '0;
      quotient <= numerator;
    end else if (busy) begin
      remainder <= fits ? difference[19:0] : trial[19:0];
      quotient <= {quotient[52:0], fits};
    end
  end

endmodule
