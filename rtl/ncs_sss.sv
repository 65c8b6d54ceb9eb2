// SSS correlator: hypothesis generator, lane array, metric sums and running maximum.
module ncs_sss #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sss_start,
  input  logic        sss_xbuf,
  input  logic        sss_first,
  input  logic        sss_last,
  input  logic        sss_swap,
  output logic        sss_busy,
  output logic        sss_done,
  output logic [9:0]  best_h,
  output logic [31:0] best_metric,
  output logic [31:0] second_metric,
  input  logic        lane_slot,
  output logic        lane_rd,
  output logic [4:0]  lane_rd_addr,
  input  logic [63:0] lane_rd_data
);

  localparam int GROUPS = LANES / 8;
  localparam int PASSES = (1008 + LANES - 1) / LANES;
  localparam logic [4:0] C_TAPS = 5'b01001;
  localparam logic [5:0] C_START = 6'b010000;  // c~ chips 0 to 5

  // PARAMETER CHECKS
  if (LANES % 8 != 0 || LANES < 24 || LANES > 48) begin : g_lanes_out_of_range
    $error("LANES must be a multiple of 8 from 24 to 48");
  end

  // CONTROL CLOCK
  logic control_clk;
  logic control_enable;
  logic job_active;
  logic stream_active;
  logic array_enable;
  logic metric_active;

  assign control_enable = reset | sss_start | job_active | stream_active | array_enable
                        | metric_active;

  ncs_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // JOB AND LANE READS
  logic       start_accept;
  logic       launch;
  logic       job_begin;
  logic       last_read;
  logic       hypothesis_busy;
  logic       job_xbuf;
  logic       job_first;
  logic       job_last;
  logic       job_swap;
  logic [3:0] read_word;
  logic [5:0] read_pass;

  typedef struct packed {
    logic [3:0] word;
    logic       pass_zero;
    logic       pass_final;
    logic       first;
    logic       last;
    logic       swap;
  } tag_t;

  tag_t read_tag;

  // A start in the cycle of a lane slot reads at once with the parameters on
  // the ports, so that a scheduler answering within three cycles of the busy
  // flag falling keeps back-to-back sweeps without a gap. The first read of a
  // job waits for the records of pass 0, which are missing only just after
  // reset.
  assign start_accept = sss_start && !job_active;
  assign launch = lane_slot && (job_active || start_accept) && !(job_begin && hypothesis_busy);
  assign job_begin = read_word == 4'd0 && read_pass == 6'd0;
  assign last_read = read_word == 4'd15 && read_pass == 6'(PASSES - 1);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      job_active <= 1'b0;
      lane_rd <= 1'b0;
      read_word <= '0;
      read_pass <= '0;
    end else begin
      lane_rd <= launch;
      if (start_accept) begin
        job_active <= 1'b1;
      end
      if (launch) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'd15) begin
          read_pass <= last_read ? 6'd0 : read_pass + 6'd1;
        end
        if (last_read) begin
          job_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (start_accept) begin
      job_xbuf <= sss_xbuf;
      job_first <= sss_first;
      job_last <= sss_last;
      job_swap <= sss_swap;
    end
    if (launch) begin
      lane_rd_addr <= {job_active ? job_xbuf : sss_xbuf, read_word};
      read_tag.word <= read_word;
      read_tag.pass_zero <= read_pass == 6'd0;
      read_tag.pass_final <= read_pass == 6'(PASSES - 1);
      read_tag.first <= job_active ? job_first : sss_first;
      read_tag.last <= job_active ? job_last : sss_last;
      read_tag.swap <= job_active ? job_swap : sss_swap;
    end
  end

  assign sss_busy = job_active;

  // READ TRACKING
  // lane_rd_data is valid in the third cycle after lane_rd, which is when
  // the read reaches tag stage 3.
  logic [3:1] tag_valid;
  tag_t       tag [1:3];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], lane_rd};
    end
  end

  always_ff @(posedge control_clk) begin
    tag[1] <= read_tag;
    tag[2] <= tag[1];
    tag[3] <= tag[2];
  end

  // GENERATOR LOAD
  logic load;
  logic load_swap;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      load <= 1'b0;
    end else begin
      load <= tag_valid[1] && tag[1].word == 4'd0;
    end
  end

  always_ff @(posedge control_clk) begin
    load_swap <= tag[1].swap;
  end

  // SEQUENCE TIMELINE
  logic       seq_run;
  logic [5:0] seq_slot;
  logic [5:0] c_window;                   // c~ chips i to i + 5

  always_ff @(posedge control_clk) begin
    if (reset) begin
      seq_run <= 1'b0;
    end else begin
      seq_run <= tag_valid[2] || (seq_run && seq_slot[1:0] != 2'd3);
    end
  end

  always_ff @(posedge control_clk) begin
    if (tag_valid[2]) begin
      seq_slot <= {tag[2].word, 2'd0};
    end else begin
      seq_slot <= seq_slot + 6'd1;
    end
    if (tag_valid[2] && tag[2].word == 4'd0) begin
      c_window <= C_START;
    end else if (seq_run && seq_slot[0]) begin
      c_window <= {^(c_window[5:1] & C_TAPS), c_window[5:1]};
    end
  end

  // UNPACK
  logic        unpack_run;
  logic [5:0]  unpack_slot;
  logic [63:0] unpack_word;
  logic        unpack_pass_zero;
  logic        unpack_pass_final;
  logic        unpack_first;
  logic        unpack_last;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      unpack_run <= 1'b0;
    end else begin
      unpack_run <= tag_valid[3] || (unpack_run && unpack_slot[1:0] != 2'd3);
    end
  end

  always_ff @(posedge control_clk) begin
    if (tag_valid[3]) begin
      unpack_word <= lane_rd_data;
      unpack_slot <= {tag[3].word, 2'd0};
    end else begin
      unpack_word <= {16'd0, unpack_word[63:16]};
      unpack_slot <= unpack_slot + 6'd1;
    end
    if (tag_valid[3] && tag[3].word == 4'd0) begin
      unpack_pass_zero <= tag[3].pass_zero;
      unpack_pass_final <= tag[3].pass_final;
      unpack_first <= tag[3].first;
      unpack_last <= tag[3].last;
    end
  end

  // HYPOTHESIS GENERATOR
  logic       record_write;
  logic [5:0] record_pair;
  logic [4:0] record_s0;
  logic [4:0] record_s1;
  logic [4:0] record_z0;
  logic [4:0] record_z1;
  logic [1:0] record_nid2;
  logic       record_valid;

  // The records of the next pass are written once this pass has loaded its
  // own, which happens in the cycle its first word arrives.
  ncs_sss_hypothesis #(
    .LANES (LANES)
  ) u_hypothesis (
    .clk          (control_clk),
    .reset        (reset),
    .request      (tag_valid[3] && tag[3].word == 4'd0),
    .busy         (hypothesis_busy),
    .record_write (record_write),
    .record_pair  (record_pair),
    .record_s0    (record_s0),
    .record_s1    (record_s1),
    .record_z0    (record_z0),
    .record_z1    (record_z1),
    .record_nid2  (record_nid2),
    .record_valid (record_valid)
  );

  // LANE ARRAY
  logic [2:0]            lane_select;
  logic [GROUPS*28-1:0]  group_results;
  logic                  metric_reading;

  assign stream_active = lane_rd | (|tag_valid) | load | seq_run | unpack_run
                       | hypothesis_busy | metric_reading;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      array_enable <= 1'b0;
    end else begin
      array_enable <= start_accept | job_active | stream_active;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    ncs_sss_group #(
      .GROUP (group)
    ) u_group (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .enable       (array_enable),
      .unpack_run   (unpack_run),
      .unpack_slot  (unpack_slot),
      .unpack_value (unpack_word[15:0]),
      .seq_run      (seq_run),
      .seq_zero     (seq_slot == 6'd0),
      .seq_odd      (seq_slot[0]),
      .c_window     (c_window),
      .load         (load),
      .load_swap    (load_swap),
      .record_write (record_write),
      .record_pair  (record_pair),
      .record_s0    (record_s0),
      .record_s1    (record_s1),
      .record_z0    (record_z0),
      .record_z1    (record_z1),
      .record_nid2  (record_nid2),
      .record_valid (record_valid),
      .lane_select  (lane_select),
      .group_result (group_results[28 * group +: 28])
    );
  end

  // METRIC PATH
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [31:0] bank_wdata;
  logic [31:0] bank_rdata [4];

  // The lanes latch their sums while slot 62 is in the group registers, one
  // cycle after it leaves the unpack register.
  ncs_sss_metric #(
    .LANES (LANES)
  ) u_metric_path (
    .clk           (control_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (unpack_run && unpack_slot == 6'd62),
    .pass_zero     (unpack_pass_zero),
    .pass_final    (unpack_pass_final),
    .first         (unpack_first),
    .last          (unpack_last),
    .lane_select   (lane_select),
    .group_results (group_results),
    .reading       (metric_reading),
    .active        (metric_active),
    .bank_read     (bank_read),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .done          (sss_done),
    .best_h        (best_h),
    .best_metric   (best_metric),
    .second_metric (second_metric)
  );

  // Each bank is clocked only in a cycle with an access. The enable leaves
  // out reset on purpose: the macro holds no state that needs it, and an edge
  // in reset would show the access registers' power-up values as an access.
  for (genvar bank = 0; bank < 4; bank++) begin : g_metric
    logic bank_clk;

    ncs_clock_gate u_bank_gate (
      .clk         (control_clk),
      .enable      (!reset && (bank_read[bank] || bank_write[bank])),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    ncs_sram_256x32 #(.GATE(1'b0)) u_metric (
      .clk   (bank_clk),
      .scan_en (scan_en),
      .read  (bank_read[bank]),
      .write (bank_write[bank]),
      .addr  (bank_address[bank]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sss_start && job_active))
        else $error("%m: sss_start while busy");
      assert (!(lane_slot && lane_rd))
        else $error("%m: lane slot while a lane read is out");
    end
  end

endmodule
