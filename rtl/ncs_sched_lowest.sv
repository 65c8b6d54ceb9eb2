// Finds the lowest set bit of a 64-bit vector.
module ncs_sched_lowest (
  input  logic [63:0] vector,
  output logic        any,
  output logic [5:0]  index
);

  logic [7:0] group_any;
  logic [2:0] group_index [8];
  logic [2:0] group;

  // LOWEST BIT OF EACH BYTE
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8 * g +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[8 * g + b]) begin
          group_index[g] = b[2:0];
        end
      end
    end
  end

  // LOWEST BYTE
  always_comb begin
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = g[2:0];
      end
    end
  end

  assign any = |group_any;
  assign index = {group, group_index[group]};

endmodule
