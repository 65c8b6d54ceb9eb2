// Unit bench of the PSS correlator, driven by a command file from the model.
`timescale 1ns / 1ps

module tb_pss;

  // COMMANDS
  localparam int END = 0;
  localparam int START = 1;
  localparam int SAMPLES = 2;
  localparam int WAIT_DONE = 3;
  localparam int PEAK = 4;
  localparam int BASE = 5;
  localparam int RESET = 6;
  localparam int TIME = 7;
  localparam int IDLE = 8;

  logic        clk = 1'b0;
  logic        reset;
  logic        rot_valid;
  logic [15:0] rot_i;
  logic [15:0] rot_q;
  logic        rot_subframe;
  logic [23:0] rot_time;
  logic        search_start;
  logic [2:0]  search_log2n;
  logic [4:0]  search_shift;
  logic        search_busy;
  logic        search_done;
  logic [23:0] search_base;
  logic [3:0]  peak_index;
  logic        peak_valid;
  logic [10:0] peak_position;
  logic [1:0]  peak_lag;
  logic [12:0] peak_metric;

  int     errors = 0;
  longint cycle = 0;
  int     done_count = 0;
  int     expected_dones = 0;
  logic   started_last_cycle = 1'b0;
  logic   busy_last_cycle = 1'b0;

  always #0.47 clk = ~clk;

  ncs_pss dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .rot_valid     (rot_valid),
    .rot_i         (rot_i),
    .rot_q         (rot_q),
    .rot_subframe  (rot_subframe),
    .rot_time      (rot_time),
    .search_start  (search_start),
    .search_log2n  (search_log2n),
    .search_shift  (search_shift),
    .search_busy   (search_busy),
    .search_done   (search_done),
    .search_base   (search_base),
    .peak_index    (peak_index),
    .peak_valid    (peak_valid),
    .peak_position (peak_position),
    .peak_lag      (peak_lag),
    .peak_metric   (peak_metric)
  );

  // HANDSHAKE CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (started_last_cycle && !search_busy) begin
        $display("ERROR: search_busy low in the cycle after search_start");
        errors++;
      end
      if (search_done && (search_busy || !busy_last_cycle)) begin
        $display("ERROR: search_done at cycle %0d without search_busy falling", cycle);
        errors++;
      end
      if (busy_last_cycle && !search_busy && !search_done) begin
        $display("ERROR: search_busy fell at cycle %0d without search_done", cycle);
        errors++;
      end
      if (search_done) begin
        done_count++;
      end
    end
    started_last_cycle <= search_start & ~reset;
    busy_last_cycle <= search_busy;
  end

  // COMMAND LOOP
  initial begin
    string commands;
    string samples;
    int command_file;
    int sample_file;
    int op;
    longint argument [5];
    int value_i;
    int value_q;
    int value_subframe;

    if (!$value$plusargs("commands=%s", commands) || !$value$plusargs("samples=%s", samples)) begin
      $fatal(1, "give +commands= and +samples=");
    end
    command_file = $fopen(commands, "r");
    sample_file = $fopen(samples, "r");

    reset = 1'b1;
    rot_valid = 1'b0;
    rot_i = '0;
    rot_q = '0;
    rot_subframe = 1'b0;
    rot_time = '0;
    search_start = 1'b0;
    search_log2n = '0;
    search_shift = '0;
    peak_index = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    forever begin
      if ($fscanf(command_file, "%d", op) != 1) begin
        $fatal(1, "command file ends without END");
      end
      if (op == END) begin
        break;
      end
      case (op)
        START: begin
          void'($fscanf(command_file, "%d %d", argument[0], argument[1]));
          search_start = 1'b1;
          search_log2n = argument[0][2:0];
          search_shift = argument[1][4:0];
          expected_dones = done_count + 1;
          @(negedge clk);
          search_start = 1'b0;
          search_log2n = $urandom;
          search_shift = $urandom;
        end
        SAMPLES: begin
          void'($fscanf(command_file, "%d %d", argument[0], argument[1]));
          for (longint sample = 0; sample < argument[0]; sample++) begin
            void'($fscanf(sample_file, "%d %d %d", value_i, value_q, value_subframe));
            rot_valid = 1'b1;
            rot_i = value_i[15:0];
            rot_q = value_q[15:0];
            rot_subframe = value_subframe[0];
            @(negedge clk);
            rot_valid = 1'b0;
            rot_i = $urandom;
            rot_q = $urandom;
            rot_subframe = $urandom;
            rot_time = rot_time + 24'd1;
            repeat (argument[1] - 1) @(negedge clk);
          end
        end
        WAIT_DONE: begin
          void'($fscanf(command_file, "%d", argument[0]));
          for (int wait_cycle = 0; wait_cycle < argument[0] && done_count < expected_dones; wait_cycle++) begin
            @(negedge clk);
          end
          if (done_count != expected_dones) begin
            $display("ERROR: search_done %0d times, expected %0d", done_count, expected_dones);
            errors++;
            done_count = expected_dones;
          end
        end
        PEAK: begin
          void'($fscanf(command_file, "%d %d %d %d %d", argument[0], argument[1], argument[2], argument[3], argument[4]));
          peak_index = argument[0][3:0];
          #0.1;
          if (peak_valid != argument[1][0] || (peak_valid
              && (peak_position != argument[2][10:0] || peak_lag != argument[3][1:0] || peak_metric != argument[4][12:0]))) begin
            $display("ERROR: peak %0d is (%0d, %0d, %0d, %0d), expected (%0d, %0d, %0d, %0d)", argument[0],
                     peak_valid, peak_position, peak_lag, peak_metric,
                     argument[1], argument[2], argument[3], argument[4]);
            errors++;
          end else begin
            $display("peak %0d: position %0d, lag %0d, metric %0d", argument[0], peak_position, peak_lag, peak_metric);
          end
        end
        BASE: begin
          void'($fscanf(command_file, "%d", argument[0]));
          if (search_base != argument[0][23:0]) begin
            $display("ERROR: search_base %0d, expected %0d", search_base, argument[0]);
            errors++;
          end
        end
        RESET: begin
          void'($fscanf(command_file, "%d", argument[0]));
          // Inputs are ignored during the reset
          reset = 1'b1;
          for (int reset_cycle = 0; reset_cycle < argument[0]; reset_cycle++) begin
            search_start = (reset_cycle == 1);
            rot_valid = (reset_cycle == 2);
            rot_subframe = 1'b1;
            @(negedge clk);
          end
          reset = 1'b0;
          search_start = 1'b0;
          rot_valid = 1'b0;
          peak_index = '0;
          #0.1;
          if (search_busy || search_done || peak_valid) begin
            $display("ERROR: search state left after reset");
            errors++;
          end
          done_count = 0;
          expected_dones = 0;
        end
        TIME: begin
          void'($fscanf(command_file, "%d", argument[0]));
          rot_time = argument[0][23:0];
        end
        IDLE: begin
          void'($fscanf(command_file, "%d", argument[0]));
          repeat (argument[0]) @(negedge clk);
        end
        default: begin
          $fatal(1, "unknown command %0d", op);
        end
      endcase
    end

    repeat (8) @(negedge clk);
    $display("pss bench: %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
