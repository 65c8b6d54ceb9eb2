// Aligns a sample time to the half-frame grid of a cell by serial division.
module ncs_sched_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [23:0] base,
  input  logic [23:0] bound,
  output logic        busy,
  output logic        done,
  output logic [13:0] remainder,      // (base - bound) mod 9600
  output logic        parity,         // floor((base - bound) / 9600) mod 2
  output logic [23:0] result          // bound + remainder, the first grid time at or after bound
);

  localparam logic [24:0] HALF_FRAME = 25'd9600;
  localparam logic [24:0] OFFSET = 25'd1792;       // 874 * 9600 - 2^23, keeps the dividend positive

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    DIVIDE,
    SUM
  } phase_t;

  phase_t      phase;
  logic [3:0]  step;
  logic [23:0] bound_q;
  logic [23:0] difference;
  logic [24:0] dividend;
  logic [24:0] divisor;
  logic [25:0] trial;

  assign busy = (phase != IDLE);
  assign divisor = HALF_FRAME << step;
  assign trial = {1'b0, dividend} - {1'b0, divisor};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          phase <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 4'd0) begin
            phase <= SUM;
          end
        end
        SUM: begin
          phase <= IDLE;
          done <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  // The signed difference plus 874 half-frames is a positive number below
  // 2^25, so an 11-bit restoring division gives the floor quotient's parity.
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          difference <= base - bound;
          bound_q <= bound;
        end
      end
      DIFFERENCE: begin
        dividend <= {1'b0, difference ^ 24'h800000} + OFFSET;
        step <= 4'd10;
      end
      DIVIDE: begin
        if (!trial[25]) begin
          dividend <= trial[24:0];
        end
        if (step == 4'd0) begin
          parity <= !trial[25];
        end else begin
          step <= step - 4'd1;
        end
      end
      SUM: begin
        remainder <= dividend[13:0];
        result <= bound_q + {10'd0, dividend[13:0]};
      end
      default: begin
      end
    endcase
  end

endmodule
