// SSS metric path: lane read-out, squarer, metric SRAM update and running maximum.
module ncs_sss_metric #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // one pass of latched lane sums
  input  logic                    start,
  input  logic                    pass_zero,
  input  logic                    pass_final,
  input  logic                    first,
  input  logic                    last,
  output logic [2:0]              lane_select,
  input  logic [LANES/8*28-1:0]   group_results,
  output logic                    reading,
  output logic                    active,

  // metric SRAM banks
  output logic [3:0]              bank_read,
  output logic [3:0]              bank_write,
  output logic [7:0]              bank_address [4],
  output logic [31:0]             bank_wdata,
  input  logic [31:0]             bank_rdata [4],

  output logic                    done,
  output logic [9:0]              best_h,
  output logic [31:0]             best_metric,
  output logic [31:0]             second_metric
);

  localparam int STAGES = 8;

  logic metric_clk;
  logic metric_enable;

  // Stage s holds hypothesis index[s] in the s-th cycle after its lane was
  // selected. Stage 0 is the lane counter itself.
  logic              lane_valid;
  logic [5:0]        lane;
  logic [10:0]       hypothesis;
  logic              lane_end;
  logic              pass_first;
  logic              pass_last;
  logic              pass_end;
  logic [STAGES-1:1] stage_valid;
  logic [10:0]       index [1:STAGES-1];
  logic [STAGES-1:1] stage_first;
  logic [STAGES-1:1] stage_last;
  logic [STAGES-1:1] stage_final;
  logic [STAGES-1:1] in_range;

  assign metric_enable = reset | start | lane_valid | (|stage_valid) | done;

  ncs_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gclk        (metric_clk)
  );

  // LANE INDEX
  assign lane_end = lane == 6'(LANES - 1);
  assign lane_select = lane[2:0];

  always_ff @(posedge metric_clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane <= '0;
      hypothesis <= '0;
    end else if (start) begin
      lane_valid <= 1'b1;
      lane <= '0;
      hypothesis <= pass_zero ? 11'd0 : hypothesis + 11'd1;
    end else if (lane_valid) begin
      lane_valid <= !lane_end;
      if (!lane_end) begin
        lane <= lane + 6'd1;
        hypothesis <= hypothesis + 11'd1;
      end
    end
  end

  always_ff @(posedge metric_clk) begin
    if (start) begin
      pass_first <= first;
      pass_last <= last;
      pass_end <= pass_final;
    end
  end

  // STAGE TRACKING
  always_ff @(posedge metric_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], lane_valid};
    end
  end

  always_ff @(posedge metric_clk) begin
    index[1] <= hypothesis;
    stage_first[1] <= pass_first;
    stage_last[1] <= pass_last;
    stage_final[1] <= pass_end && lane_end;
    in_range[1] <= hypothesis < 11'd1008;
    for (int stage = 2; stage < STAGES; stage++) begin
      index[stage] <= index[stage - 1];
      stage_first[stage] <= stage_first[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
      stage_final[stage] <= stage_final[stage - 1];
      in_range[stage] <= in_range[stage - 1];
    end
  end

  logic [2:0] group_select [1:2];

  always_ff @(posedge metric_clk) begin
    group_select[1] <= lane[5:3];
    group_select[2] <= group_select[1];
  end

  // MAGNITUDES
  logic [27:0] lane_sum;
  logic [13:0] sum_i;
  logic [13:0] sum_q;
  logic [12:0] magnitude_i;
  logic [12:0] magnitude_q;

  always_comb begin
    lane_sum = '0;
    for (int group = 0; group < LANES / 8; group++) begin
      if (group_select[2] == 3'(group)) begin
        lane_sum = group_results[28 * group +: 28];
      end
    end
  end
  assign sum_i = lane_sum[27:14];
  assign sum_q = lane_sum[13:0];

  // A lane sum is at most 62 x 128 = 7936 in size, so 13 bits hold it.
  always_ff @(posedge metric_clk) begin
    magnitude_i <= sum_i[13] ? 13'(-sum_i) : sum_i[12:0];
    magnitude_q <= sum_q[13] ? 13'(-sum_q) : sum_q[12:0];
  end

  // SQUARER
  // Each square is split at bit 7 into three short products, so that no
  // stage holds a whole 13 x 13 product tree.
  logic [11:0] high_i;
  logic [12:0] cross_i;
  logic [13:0] low_i;
  logic [11:0] high_q;
  logic [12:0] cross_q;
  logic [13:0] low_q;
  logic [26:0] energy;

  always_ff @(posedge metric_clk) begin
    high_i <= magnitude_i[12:7] * magnitude_i[12:7];
    cross_i <= magnitude_i[12:7] * magnitude_i[6:0];
    low_i <= magnitude_i[6:0] * magnitude_i[6:0];
    high_q <= magnitude_q[12:7] * magnitude_q[12:7];
    cross_q <= magnitude_q[12:7] * magnitude_q[6:0];
    low_q <= magnitude_q[6:0] * magnitude_q[6:0];
  end

  always_ff @(posedge metric_clk) begin
    energy <= 27'({high_i, low_i}) + 27'({cross_i, 8'd0})
            + 27'({high_q, low_q}) + 27'({cross_q, 8'd0});
  end

  // BANK SCHEDULE
  // Hypothesis h lives in bank h mod 4, and a bank is read in stage 3 and
  // written in stage 6, so reads and writes of one bank never meet.
  logic       read_request;
  logic       write_request;
  logic [3:0] read_done;

  assign read_request = stage_valid[2] && in_range[2] && !stage_first[2];
  assign write_request = stage_valid[5] && in_range[5];

  always_ff @(posedge metric_clk) begin
    if (reset) begin
      bank_read <= '0;
      bank_write <= '0;
      read_done <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] <= read_request && index[2][1:0] == 2'(bank);
        bank_write[bank] <= write_request && index[5][1:0] == 2'(bank);
      end
      read_done <= bank_read;
    end
  end

  always_ff @(posedge metric_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_request && index[2][1:0] == 2'(bank)) begin
        bank_address[bank] <= index[2][9:2];
      end else if (write_request && index[5][1:0] == 2'(bank)) begin
        bank_address[bank] <= index[5][9:2];
      end
    end
  end

  // READ DATA
  logic [31:0] stored [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic        read_clk;
    logic [31:0] data;

    ncs_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (reset | read_done[bank]),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= bank_rdata[bank];
    end

    assign stored[bank] = data;
  end

  // SATURATING SUM
  logic [32:0] total;

  assign total = {6'd0, energy} + {1'b0, stored[index[5][1:0]]};

  always_ff @(posedge metric_clk) begin
    if (stage_first[5]) begin
      bank_wdata <= {5'd0, energy};
    end else begin
      bank_wdata <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // RUNNING MAXIMUM
  // The compare against the maximum is a one-cycle loop, so stage 6 compares
  // with the registers and with the value ahead of it in stage 7, and stage 7
  // picks the results that hold after that value's own update. Hypotheses
  // arrive in increasing order, so strict compares keep the lowest h on a tie.
  logic [31:0] value;
  logic        above_best;
  logic        above_second;
  logic        above_value;
  logic        nonzero;
  logic        update;
  logic        took_restart;
  logic        took_best;
  logic        took_second;
  logic        greater_best;
  logic        greater_second;

  always_ff @(posedge metric_clk) begin
    value <= bank_wdata;
    above_best <= bank_wdata > best_metric;
    above_second <= bank_wdata > second_metric;
    above_value <= bank_wdata > value;
    nonzero <= bank_wdata != 32'd0;
  end

  always_comb begin
    if (took_restart) begin
      greater_best = above_value;
      greater_second = nonzero;
    end else if (took_best) begin
      greater_best = above_value;
      greater_second = above_best;
    end else if (took_second) begin
      greater_best = above_best;
      greater_second = above_value;
    end else begin
      greater_best = above_best;
      greater_second = above_second;
    end
  end

  assign update = stage_valid[7] && in_range[7] && stage_last[7];

  always_ff @(posedge metric_clk) begin
    if (reset) begin
      best_h <= '0;
      best_metric <= '0;
      second_metric <= '0;
      took_restart <= 1'b0;
      took_best <= 1'b0;
      took_second <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= stage_valid[7] && stage_last[7] && stage_final[7];
      took_restart <= update && index[7] == 11'd0;
      took_best <= update && index[7] != 11'd0 && greater_best;
      took_second <= update && index[7] != 11'd0 && !greater_best && greater_second;
      if (update) begin
        if (index[7] == 11'd0) begin
          best_h <= '0;
          best_metric <= value;
          second_metric <= '0;
        end else if (greater_best) begin
          best_h <= index[7][9:0];
          best_metric <= value;
          second_metric <= best_metric;
        end else if (greater_second) begin
          second_metric <= value;
        end
      end
    end
  end

  assign reading = stage_valid[0] | stage_valid[1];
  assign active = metric_enable;

endmodule
