// PSS correlator with half-frame metric sums and peak finder.
module ncs_pss (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        rot_valid,
  input  logic [15:0] rot_i,
  input  logic [15:0] rot_q,
  input  logic        rot_subframe,
  input  logic [23:0] rot_time,
  input  logic        search_start,
  input  logic [2:0]  search_log2n,
  input  logic [4:0]  search_shift,
  output logic        search_busy,
  output logic        search_done,
  output logic [23:0] search_base,
  input  logic [3:0]  peak_index,
  output logic        peak_valid,
  output logic [10:0] peak_position,
  output logic [1:0]  peak_lag,
  output logic [12:0] peak_metric
);

  localparam logic [10:0] LAST_POSITION = 11'd1199;
  localparam logic [10:0] FIRST_LAG_WORD = 11'd1200;
  localparam logic [6:0] LAST_READ = 7'd65;
  localparam logic [6:0] LINE_LENGTH = 7'd64;
  localparam logic [12:0] METRIC_MAX = 13'd8191;
  localparam logic [11:0] MAGNITUDE_MAX = 12'd2048;

  logic unit_clock;
  logic line_clock;
  logic evaluation_clock;
  logic peak_clock;

  // CONTROL
  logic        waiting;
  logic        running;
  logic        inputs_done;
  logic [2:0]  log2n;
  logic [4:0]  metric_shift;
  logic [4:0]  last_half;
  logic        parity;
  logic        shift;
  logic [1:0]  input_lag;
  logic [10:0] input_position;
  logic [4:0]  input_half;
  logic [6:0]  filled;
  logic        evaluating;

  // DECIMATION AND DELAY LINE
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] pair_sum_i;
  logic signed [16:0] pair_sum_q;
  logic [31:0]        line [64];

  // EVALUATION PIPELINE
  logic               reading;
  logic [6:0]         evaluation_count;
  logic [5:0]         tap_index;
  logic [5:0]         x_index;
  logic [5:0]         y_index;
  logic               x_valid;
  logic               y_valid;
  logic [1:0]         evaluation_lag;
  logic [10:0]        evaluation_position;
  logic [4:0]         evaluation_half;
  logic signed [15:0] x_sample_i;
  logic signed [15:0] x_sample_q;
  logic signed [15:0] y_sample_i;
  logic signed [15:0] y_sample_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [31:0]        tap_pair;
  logic signed [7:0]  tap_i;
  logic signed [7:0]  tap_q;
  logic signed [24:0] product_ac;
  logic signed [24:0] product_bs;
  logic signed [24:0] product_as;
  logic signed [24:0] product_bc;
  logic signed [25:0] term_real_conj;
  logic signed [25:0] term_imag_conj;
  logic signed [25:0] term_real_plain;
  logic signed [25:0] term_imag_plain;
  logic [4:0]         stage_valid;
  logic [4:0]         stage_pair;
  logic [4:0]         stage_first;
  logic [4:0]         stage_last;
  logic [5:0]         stage_index;
  logic signed [28:0] correlation [6];  // I and Q of roots 25, 29 and 34

  // METRIC PIPELINE
  logic               issuing;
  logic [1:0]         issue_root;
  logic [1:0]         metric_lag;
  logic [10:0]        metric_position;
  logic [4:0]         metric_half;
  logic signed [28:0] issue_i;
  logic signed [28:0] issue_q;
  logic signed [28:0] selected_i;
  logic signed [28:0] selected_q;
  logic [28:0]        magnitude_i;
  logic [28:0]        magnitude_q;
  logic [28:0]        shifted_i;
  logic [28:0]        shifted_q;
  logic [11:0]        scaled_i;
  logic [11:0]        scaled_q;
  logic signed [25:0] square_i;
  logic signed [25:0] square_q;
  logic [23:0]        energy;
  logic [23:0]        energy_shifted;
  logic [12:0]        lag_metric;
  logic [5:0]         metric_valid;
  logic [1:0]         metric_root [6];
  logic [12:0]        maxima [3];
  logic [12:0]        current_maximum;
  logic [1:0]         maxima_lag [3];
  logic               group_done;

  // METRIC MEMORY ACCESS
  logic [4:0]  update_step;
  logic        metric_read;
  logic        metric_write;
  logic [10:0] metric_address;
  logic [38:0] metric_wdata;
  logic [38:0] metric_rdata;
  logic        read_done;
  logic [38:0] stored;
  logic        last_group;

  // LAG RECORD
  logic        lag_read_due;
  logic        lag_write_due;
  logic [10:0] lag_address;
  logic [12:0] term [3];
  logic [12:0] weighted_term [3];
  logic [2:0]  lag_taken;
  logic [1:0]  previous_lag [3];
  logic [1:0]  recorded_lag [3];
  logic [23:0] lag_update;            // recorded lags of four positions, 6 bits each

  // PEAKS
  logic        peak_insert;
  logic        entry_valid [3][4];
  logic [12:0] entry_metric [3][4];
  logic [10:0] entry_position [3][4];
  logic [1:0]  entry_lag [3][4];

  // CLOCK GATES
  assign evaluating = reading | (|stage_valid) | issuing;

  ncs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | search_start | search_busy | search_done),
    .test_enable (scan_en),
    .gclk        (unit_clock)
  );

  ncs_clock_gate u_line_gate (
    .clk         (unit_clock),
    .enable      (reset | shift),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  ncs_clock_gate u_evaluation_gate (
    .clk         (unit_clock),
    .enable      (reset | evaluating | (|metric_valid)),
    .test_enable (scan_en),
    .gclk        (evaluation_clock)
  );

  ncs_clock_gate u_peak_gate (
    .clk         (unit_clock),
    .enable      (reset | search_start | peak_insert),
    .test_enable (scan_en),
    .gclk        (peak_clock)
  );

  // SEARCH CONTROL
  assign last_half = 5'((6'd1 << log2n) - 6'd1);
  assign shift = running & ~inputs_done & rot_valid & parity;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      search_busy <= 1'b0;
      search_done <= 1'b0;
      waiting <= 1'b0;
      running <= 1'b0;
    end else if (search_start) begin
      search_busy <= 1'b1;
      search_done <= 1'b0;
      waiting <= 1'b1;
      running <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (waiting && rot_valid && rot_subframe) begin
        waiting <= 1'b0;
        running <= 1'b1;
      end
      if (update_step[4] && last_group) begin
        search_busy <= 1'b0;
        search_done <= 1'b1;
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (search_start) begin
      log2n <= (search_log2n > 3'd4) ? 3'd4 : search_log2n;
      metric_shift <= search_shift;
    end
    if (waiting && rot_valid && rot_subframe) begin
      search_base <= rot_time;
    end
  end

  // DECIMATION
  always_ff @(posedge unit_clock) begin
    if (reset || search_start) begin
      parity <= 1'b0;
    end else if (rot_valid && (running || (waiting && rot_subframe)) && !inputs_done) begin
      parity <= ~parity;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (rot_valid && !parity) begin
      first_i <= rot_i;
      first_q <= rot_q;
    end
  end

  assign sample_i = rot_i;
  assign sample_q = rot_q;
  assign pair_sum_i = 17'(first_i) + 17'(sample_i) + 17'sd1;
  assign pair_sum_q = 17'(first_q) + 17'(sample_q) + 17'sd1;

  always_ff @(posedge line_clock) begin
    line[0] <= {pair_sum_i[16:1], pair_sum_q[16:1]};
    for (int position = 1; position < 64; position++) begin
      line[position] <= line[position-1];
    end
  end

  // Decimated sample counters
  always_ff @(posedge unit_clock) begin
    if (reset || search_start) begin
      input_lag <= '0;
      input_position <= '0;
      input_half <= '0;
      inputs_done <= 1'b0;
      filled <= '0;
    end else if (shift) begin
      input_lag <= input_lag + 2'd1;
      if (input_lag == 2'd3) begin
        if (input_position == LAST_POSITION) begin
          input_position <= '0;
          input_half <= input_half + 5'd1;
          inputs_done <= (input_half == last_half);
        end else begin
          input_position <= input_position + 11'd1;
        end
      end
      if (filled != LINE_LENGTH) begin
        filled <= filled + 7'd1;
      end
    end
  end

  // EVALUATION CONTROL
  always_ff @(posedge unit_clock) begin
    if (reset || search_start) begin
      reading <= 1'b0;
      evaluation_count <= '0;
    end else if (shift) begin
      reading <= 1'b1;
      evaluation_count <= '0;
    end else if (reading) begin
      reading <= (evaluation_count != LAST_READ);
      evaluation_count <= evaluation_count + 7'd1;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (shift) begin
      evaluation_lag <= input_lag;
      evaluation_position <= input_position;
      evaluation_half <= input_half;
    end
  end

  // Tap i pre-adds line[63 - i] and line[i - 1], which share p(i) = p(64 - i).
  // Line entries older than the search base read as zero.
  assign tap_index = evaluation_count[6:1];
  assign x_index = 6'd63 - tap_index;
  assign y_index = tap_index - 6'd1;
  assign x_valid = {1'b0, x_index} < filled;
  assign y_valid = (tap_index != 6'd0) & (tap_index != 6'd32) & ({1'b0, y_index} < filled);

  always_ff @(posedge evaluation_clock) begin
    {x_sample_i, x_sample_q} <= x_valid ? line[x_index] : '0;
    {y_sample_i, y_sample_q} <= y_valid ? line[y_index] : '0;
  end

  always_ff @(posedge evaluation_clock) begin
    if (reset || search_start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], reading};
    end
  end

  always_ff @(posedge evaluation_clock) begin
    stage_pair <= {stage_pair[3:0], evaluation_count[0]};
    stage_first <= {stage_first[3:0], (evaluation_count < 7'd2)};
    stage_last <= {stage_last[3:0], (evaluation_count == LAST_READ)};
    stage_index <= tap_index;
  end

  // PRE-ADDER AND TAPS
  ncs_pss_taps u_taps (
    .index (stage_index),
    .value (tap_pair)
  );

  always_ff @(posedge evaluation_clock) begin
    sum_i <= 17'(x_sample_i) + 17'(y_sample_i);
    sum_q <= 17'(x_sample_q) + 17'(y_sample_q);
    tap_i <= stage_pair[0] ? tap_pair[31:24] : tap_pair[15:8];
    tap_q <= stage_pair[0] ? tap_pair[23:16] : tap_pair[7:0];
  end

  // COMPLEX MULTIPLIER
  ncs_pss_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (8)
  ) u_product_ac (
    .clk     (evaluation_clock),
    .a       (sum_i),
    .b       (tap_i),
    .product (product_ac)
  );

  ncs_pss_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (8)
  ) u_product_bs (
    .clk     (evaluation_clock),
    .a       (sum_q),
    .b       (tap_q),
    .product (product_bs)
  );

  ncs_pss_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (8)
  ) u_product_as (
    .clk     (evaluation_clock),
    .a       (sum_q),
    .b       (tap_i),
    .product (product_as)
  );

  ncs_pss_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (8)
  ) u_product_bc (
    .clk     (evaluation_clock),
    .a       (sum_i),
    .b       (tap_q),
    .product (product_bc)
  );

  // PRODUCT TERMS
  // Roots 25 and 29 take conj(p) y, root 34 takes p y because its taps are the
  // conjugates of root 29's.
  always_ff @(posedge evaluation_clock) begin
    term_real_conj <= 26'(product_ac) + 26'(product_bs);
    term_imag_conj <= 26'(product_as) - 26'(product_bc);
    term_real_plain <= 26'(product_ac) - 26'(product_bs);
    term_imag_plain <= 26'(product_as) + 26'(product_bc);
  end

  // ACCUMULATORS
  always_ff @(posedge evaluation_clock) begin
    if (stage_valid[4] && !stage_pair[4]) begin
      correlation[0] <= (stage_first[4] ? 29'sd0 : correlation[0]) + 29'(term_real_conj);
      correlation[1] <= (stage_first[4] ? 29'sd0 : correlation[1]) + 29'(term_imag_conj);
    end
    if (stage_valid[4] && stage_pair[4]) begin
      correlation[2] <= (stage_first[4] ? 29'sd0 : correlation[2]) + 29'(term_real_conj);
      correlation[3] <= (stage_first[4] ? 29'sd0 : correlation[3]) + 29'(term_imag_conj);
      correlation[4] <= (stage_first[4] ? 29'sd0 : correlation[4]) + 29'(term_real_plain);
      correlation[5] <= (stage_first[4] ? 29'sd0 : correlation[5]) + 29'(term_imag_plain);
    end
  end

  // METRIC ISSUE
  always_ff @(posedge unit_clock) begin
    if (reset || search_start) begin
      issuing <= 1'b0;
      issue_root <= '0;
    end else if (stage_valid[4] && stage_last[4]) begin
      issuing <= 1'b1;
      issue_root <= '0;
    end else if (issuing) begin
      issuing <= (issue_root != 2'd2);
      issue_root <= issue_root + 2'd1;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (stage_valid[4] && stage_last[4]) begin
      metric_lag <= evaluation_lag;
      metric_position <= evaluation_position;
      metric_half <= evaluation_half;
    end
  end

  always_comb begin
    case (issue_root)
      2'd0: begin
        selected_i = correlation[0];
        selected_q = correlation[1];
      end
      2'd1: begin
        selected_i = correlation[2];
        selected_q = correlation[3];
      end
      default: begin
        selected_i = correlation[4];
        selected_q = correlation[5];
      end
    endcase
  end

  // METRIC PIPELINE
  always_ff @(posedge evaluation_clock) begin
    if (reset || search_start) begin
      metric_valid <= '0;
    end else begin
      metric_valid <= {metric_valid[4:0], issuing};
    end
  end

  always_ff @(posedge evaluation_clock) begin
    metric_root[0] <= issue_root;
    for (int stage = 1; stage < 6; stage++) begin
      metric_root[stage] <= metric_root[stage-1];
    end
  end

  // Magnitudes keep 4 bits below the square root of the metric, and any value
  // of 2048 or more already saturates it.
  assign shifted_i = magnitude_i >> (5'd2 + {1'b0, metric_shift[4:1]});
  assign shifted_q = magnitude_q >> (5'd2 + {1'b0, metric_shift[4:1]});

  always_ff @(posedge evaluation_clock) begin
    issue_i <= selected_i;
    issue_q <= selected_q;
    magnitude_i <= issue_i[28] ? 29'(-issue_i) : 29'(issue_i);
    magnitude_q <= issue_q[28] ? 29'(-issue_q) : 29'(issue_q);
    scaled_i <= (shifted_i >= 29'(MAGNITUDE_MAX)) ? MAGNITUDE_MAX : shifted_i[11:0];
    scaled_q <= (shifted_q >= 29'(MAGNITUDE_MAX)) ? MAGNITUDE_MAX : shifted_q[11:0];
  end

  ncs_pss_multiplier #(
    .A_WIDTH (13),
    .B_WIDTH (13)
  ) u_square_i (
    .clk     (evaluation_clock),
    .a       ({1'b0, scaled_i}),
    .b       ({1'b0, scaled_i}),
    .product (square_i)
  );

  ncs_pss_multiplier #(
    .A_WIDTH (13),
    .B_WIDTH (13)
  ) u_square_q (
    .clk     (evaluation_clock),
    .a       ({1'b0, scaled_q}),
    .b       ({1'b0, scaled_q}),
    .product (square_q)
  );

  assign energy = square_i[23:0] + square_q[23:0];
  assign energy_shifted = energy >> (5'd8 + {4'd0, metric_shift[0]});

  always_ff @(posedge evaluation_clock) begin
    lag_metric <= (energy_shifted > 24'(METRIC_MAX)) ? METRIC_MAX : energy_shifted[12:0];
  end

  // Largest lag of the group, the first one on a tie
  always_comb begin
    case (metric_root[5])
      2'd0: current_maximum = maxima[0];
      2'd1: current_maximum = maxima[1];
      default: current_maximum = maxima[2];
    endcase
  end

  always_ff @(posedge evaluation_clock) begin
    for (int root = 0; root < 3; root++) begin
      if (metric_valid[5] && metric_root[5] == 2'(root) && (metric_lag == 2'd0 || lag_metric > current_maximum)) begin
        maxima[root] <= lag_metric;
        maxima_lag[root] <= metric_lag;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (reset || search_start) begin
      group_done <= 1'b0;
    end else begin
      group_done <= metric_valid[5] & (metric_root[5] == 2'd2) & (metric_lag == 2'd3);
    end
  end

  // METRIC MEMORY READ-MODIFY-WRITE
  // Every position reads and writes back lag word 1,200 + (p >> 2) after its
  // own word. Position 4g skips the read in half-frame 0, because the word
  // still holds an earlier search there, and writes its own field with the
  // others zero. The last half-frame writes no lag word, since no search
  // reads it, and a search of one half-frame has no lag access at all.
  assign lag_read_due = update_step[0] & (last_half != 5'd0) & ((metric_half != 5'd0) | (metric_position[1:0] != 2'd0));
  assign lag_write_due = update_step[3] & (metric_half != last_half);
  assign lag_address = FIRST_LAG_WORD + 11'(metric_position[10:2]);

  // The read-modify-write uses the group maxima and metric tags without copies.
  // They change again only with the next group's first metric, more than 60
  // cycles after the last access.
  always_ff @(posedge unit_clock) begin
    if (reset || search_start) begin
      update_step <= '0;
      metric_read <= 1'b0;
      metric_write <= 1'b0;
      read_done <= 1'b0;
    end else begin
      update_step <= {update_step[3:0], group_done};
      metric_read <= (group_done & (metric_half != 5'd0)) | lag_read_due;
      metric_write <= update_step[2] | lag_write_due;
      read_done <= metric_read;
    end
  end

  // The macro output is valid for one cycle only, so stored takes the old
  // sums and then the lag word, each in the cycle after its read. Bits 38:24
  // of a lag word are always zero, and stored keeps the lag tests in 26:24.
  always_ff @(posedge unit_clock) begin
    if (group_done || update_step[1]) begin
      metric_address <= metric_position;
    end else if (lag_read_due || lag_write_due) begin
      metric_address <= lag_address;
    end
    if (update_step[1]) begin
      stored <= read_done ? metric_rdata : '0;
    end
    if (update_step[2]) begin
      stored <= {12'd0, lag_taken, (read_done ? metric_rdata[23:0] : 24'd0)};
    end
    // Each half-frame adds at most 8191 / N, so the sum never passes 8191.
    if (update_step[2]) begin
      for (int root = 0; root < 3; root++) begin
        metric_wdata[13*root +: 13] <= stored[13*root +: 13] + term[root];
      end
    end
    if (lag_write_due) begin
      metric_wdata <= {15'd0, lag_update};
    end
  end

  ncs_sram_2048x39 u_metric (
    .clk   (clk),
    .scan_en (scan_en),
    .read  (metric_read),
    .write (metric_write),
    .addr  (metric_address),
    .wdata (metric_wdata),
    .rdata (metric_rdata)
  );

  // LAG RECORD
  // Half-frame h takes over the lag when h t_h >= S, which half-frame 0
  // always does. Since h < N and t_h <= 8191 / N, the product fits 13 bits.
  always_comb begin
    for (int root = 0; root < 3; root++) begin
      term[root] = maxima[root] >> log2n;
      weighted_term[root] = 13'(metric_half) * term[root];
      lag_taken[root] = (weighted_term[root] >= stored[13*root +: 13]);
      case (metric_position[1:0])
        2'd0: previous_lag[root] = stored[2*root +: 2];
        2'd1: previous_lag[root] = stored[6 + 2*root +: 2];
        2'd2: previous_lag[root] = stored[12 + 2*root +: 2];
        default: previous_lag[root] = stored[18 + 2*root +: 2];
      endcase
      recorded_lag[root] = stored[24 + root] ? maxima_lag[root] : previous_lag[root];
    end
  end

  always_comb begin
    lag_update = stored[23:0];
    for (int field = 0; field < 4; field++) begin
      if (metric_position[1:0] == 2'(field)) begin
        for (int root = 0; root < 3; root++) begin
          lag_update[6*field + 2*root +: 2] = recorded_lag[root];
        end
      end
    end
  end

  assign last_group = (metric_position == LAST_POSITION) & (metric_half == last_half);

  // PEAK FINDER
  // Entries stay sorted with the valid ones first, so a new sum goes in at the
  // first entry that it beats and the entries below move down by one.
  assign peak_insert = update_step[3] & (metric_half == last_half);

  for (genvar root = 0; root < 3; root++) begin : g_peak
    logic [12:0] candidate;
    logic [3:0]  beats;

    assign candidate = metric_wdata[13*root +: 13];

    for (genvar rank = 0; rank < 4; rank++) begin : g_compare
      assign beats[rank] = ~entry_valid[root][rank] | (candidate > entry_metric[root][rank]);
    end

    always_ff @(posedge peak_clock) begin
      if (reset || search_start) begin
        for (int rank = 0; rank < 4; rank++) begin
          entry_valid[root][rank] <= 1'b0;
        end
      end else if (peak_insert) begin
        for (int rank = 0; rank < 4; rank++) begin
          if (rank > 0 && beats[rank-1]) begin
            entry_valid[root][rank] <= entry_valid[root][rank-1];
          end else if (beats[rank]) begin
            entry_valid[root][rank] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge peak_clock) begin
      if (peak_insert) begin
        for (int rank = 0; rank < 4; rank++) begin
          if (rank > 0 && beats[rank-1]) begin
            entry_metric[root][rank] <= entry_metric[root][rank-1];
            entry_position[root][rank] <= entry_position[root][rank-1];
            entry_lag[root][rank] <= entry_lag[root][rank-1];
          end else if (beats[rank]) begin
            entry_metric[root][rank] <= candidate;
            entry_position[root][rank] <= metric_position;
            entry_lag[root][rank] <= recorded_lag[root];
          end
        end
      end
    end
  end

  // PEAK READ PORT
  always_comb begin
    peak_valid = 1'b0;
    peak_position = '0;
    peak_lag = '0;
    peak_metric = '0;
    for (int root = 0; root < 3; root++) begin
      if (peak_index[3:2] == 2'(root)) begin
        peak_valid = entry_valid[root][peak_index[1:0]];
        peak_position = entry_position[root][peak_index[1:0]];
        peak_lag = entry_lag[root][peak_index[1:0]];
        peak_metric = entry_metric[root][peak_index[1:0]];
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge unit_clock) begin
    if (!reset) begin
      assert (!(shift && evaluating))
        else $error("%m: delay line shifted while a lag was evaluated");
      assert (!(metric_read || metric_write) || (metric_address == ((update_step[1] || update_step[4]) ? lag_address : metric_position)))
        else $error("%m: metric memory access at word %0d out of its step", metric_address);
      assert (!((update_step[1] && metric_read) || (update_step[4] && metric_write)) || (last_half != 5'd0))
        else $error("%m: lag word accessed in a search of one half-frame");
      for (int root = 0; root < 3; root++) begin
        assert (!update_step[2] || (17'(metric_half) * 17'(term[root]) <= 17'(METRIC_MAX)))
          else $error("%m: weighted term of root %0d passes 13 bits", root);
      end
    end
  end

endmodule
