// Unit bench of the SSS correlator against vectors from the model.
`timescale 1ns / 1ps

module tb_sss;

  parameter int LANES = 32;
  parameter int JOBS = 1;
  parameter int RESULTS = 1;
  parameter string VECTORS = "";

  localparam int PASSES = (1008 + LANES - 1) / LANES;
  localparam int SYMBOL_CYCLES = 64 * PASSES;
  localparam int TIMEOUT = (JOBS + 4) * (SYMBOL_CYCLES + 200);

  logic        clk = 1'b0;
  logic        reset;
  logic        power_on_reset;
  logic        sweep_reset = 1'b0;
  logic        sss_start;
  logic        sss_xbuf;
  logic        sss_first;
  logic        sss_last;
  logic        sss_swap;
  logic        sss_busy;
  logic        sss_done;
  logic [9:0]  best_h;
  logic [31:0] best_metric;
  logic [31:0] second_metric;
  logic        lane_slot;
  logic        lane_rd;
  logic [4:0]  lane_rd_addr;
  logic [63:0] lane_rd_data;

  always #0.5 clk = ~clk;

  assign reset = power_on_reset | sweep_reset;

  ncs_sss #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .sss_start     (sss_start),
    .sss_xbuf      (sss_xbuf),
    .sss_first     (sss_first),
    .sss_last      (sss_last),
    .sss_swap      (sss_swap),
    .sss_busy      (sss_busy),
    .sss_done      (sss_done),
    .best_h        (best_h),
    .best_metric   (best_metric),
    .second_metric (second_metric),
    .lane_slot     (lane_slot),
    .lane_rd       (lane_rd),
    .lane_rd_addr  (lane_rd_addr),
    .lane_rd_data  (lane_rd_data)
  );

  // VECTORS
  // job: {reset, gap[15:0], xbuf, first, last, swap}, where reset stops the
  // sweep with a core reset in its middle
  logic [20:0] job_words [JOBS];
  logic [63:0] x_words [JOBS * 16];
  logic [73:0] expected [RESULTS];           // {best_h, best_metric, second_metric}
  logic [31:0] final_sums [1008];

  initial begin
    $readmemh({VECTORS, "/jobs.mem"}, job_words);
    $readmemh({VECTORS, "/x.mem"}, x_words);
    $readmemh({VECTORS, "/expected.mem"}, expected);
    $readmemh({VECTORS, "/sums.mem"}, final_sums);
  end

  // LANE PORT
  logic [1:0]  slot_count = '0;
  logic [63:0] x_buffer [2][16];
  logic [2:0]  read_valid = '0;
  logic [63:0] read_data [3];
  logic        slot_seen = 1'b0;
  int          errors = 0;

  always @(posedge clk) begin
    slot_count <= slot_count + 2'd1;
    lane_slot <= slot_count == 2'd3;
    slot_seen <= lane_slot;
    read_valid <= {read_valid[1:0], !reset && lane_rd === 1'b1};
    read_data[0] <= x_buffer[lane_rd_addr[4]][lane_rd_addr[3:0]];
    read_data[1] <= read_data[0];
    read_data[2] <= read_data[1];
    if (!reset && lane_rd === 1'b1 && !slot_seen) begin
      $display("ERROR: lane_rd outside the cycle after lane_slot at %0t", $time);
      errors++;
    end
  end

  // Garbage outside the valid cycle catches a read taken at the wrong time.
  assign lane_rd_data = read_valid[2] ? read_data[2] : {2{32'hDEAD_BEEF ^ 32'($time)}};

  // SCHEDULER
  // A job starts once sss_busy has been low for its gap in cycles, so gap 0
  // answers in the cycle after the flag falls, or in the first cycle after a
  // mid-sweep reset.
  int job = 0;
  int idle_cycles = 0;
  int cycle = 0;
  int first_read_cycle [JOBS];
  int read_job = -1;
  int reads = 0;
  int results = 0;
  int reset_count = 0;
  bit reset_ending;
  bit after_reset = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sss_start <= 1'b0;
    if ((!reset || reset_ending) && job < JOBS && !sss_start) begin
      if (sss_busy) begin
        idle_cycles <= 0;
      end else if (idle_cycles >= int'(job_words[job][19:4])) begin
        idle_cycles <= 0;
        sss_start <= 1'b1;
        sss_xbuf <= job_words[job][3];
        sss_first <= job_words[job][2];
        sss_last <= job_words[job][1];
        sss_swap <= job_words[job][0];
        for (int word = 0; word < 16; word++) begin
          x_buffer[job_words[job][3]][word] <= x_words[16 * job + word];
        end
        if (job_words[job][20]) begin
          reset_count <= SYMBOL_CYCLES / 2;
        end
        job <= job + 1;
      end else begin
        idle_cycles <= idle_cycles + 1;
      end
    end
  end

  // MID-SWEEP RESET
  assign reset_ending = sweep_reset && reset_count == 0;

  always @(posedge clk) begin
    if (reset_count > 0) begin
      reset_count <= reset_count - 1;
      sweep_reset <= reset_count <= 4;
    end else begin
      sweep_reset <= 1'b0;
    end
  end

  // THROUGHPUT
  always @(posedge clk) begin
    if (sweep_reset) begin
      reads = 0;
      after_reset = 1'b1;
    end else if (!reset && lane_rd === 1'b1) begin
      if (reads % (16 * PASSES) == 0) begin
        read_job = read_job + 1;
        first_read_cycle[read_job] = cycle;
        if (after_reset) begin
          after_reset = 1'b0;
        end else if (read_job > 0 && job_words[read_job][19:4] <= 16'd2) begin
          if (cycle - first_read_cycle[read_job - 1] != SYMBOL_CYCLES) begin
            $display("ERROR: job %0d began %0d cycles after job %0d, expected %0d",
                     read_job, cycle - first_read_cycle[read_job - 1], read_job - 1,
                     SYMBOL_CYCLES);
            errors++;
          end else begin
            $display("job %0d: %0d cycles per symbol", read_job, SYMBOL_CYCLES);
          end
        end
      end
      reads = reads + 1;
    end
  end

  // RESULTS
  always @(posedge clk) begin
    if (sss_done === 1'b1) begin
      if (results >= RESULTS) begin
        $display("ERROR: unexpected sss_done at %0t", $time);
        errors++;
      end else if ({best_h, best_metric, second_metric} !== expected[results]) begin
        $display("ERROR: result %0d is h %0d metric %0d second %0d, expected h %0d metric %0d second %0d",
                 results, best_h, best_metric, second_metric, expected[results][73:64],
                 expected[results][63:32], expected[results][31:0]);
        errors++;
      end else begin
        $display("result %0d: h %0d metric %0d second %0d", results, best_h, best_metric,
                 second_metric);
      end
      results <= results + 1;
    end
  end

  // RUN
  initial begin
    power_on_reset = 1'b1;
    sss_start = 1'b0;
    repeat (8) @(posedge clk);
    power_on_reset <= 1'b0;
    while (results < RESULTS && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (results != RESULTS) begin
      $display("ERROR: %0d of %0d results", results, RESULTS);
      errors++;
    end
    for (int h = 0; h < 1008; h++) begin
      if (stored(h) !== final_sums[h]) begin
        if (errors < 20) begin
          $display("ERROR: metric SRAM holds %0d for h %0d, expected %0d", stored(h), h,
                   final_sums[h]);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS LANES %0d", LANES);
    end else begin
      $display("FAIL LANES %0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  function automatic logic [31:0] stored(int h);
    case (h % 4)
      0: return dut.g_metric[0].u_metric.u_ram.mem[h / 4];
      1: return dut.g_metric[1].u_metric.u_ram.mem[h / 4];
      2: return dut.g_metric[2].u_metric.u_ram.mem[h / 4];
      default: return dut.g_metric[3].u_metric.u_ram.mem[h / 4];
    endcase
  endfunction

endmodule
