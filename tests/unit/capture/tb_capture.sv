// Unit bench of the capture writer, driven by a command file from the model.
`timescale 1ns / 1ps

module tb_capture;

  // COMMANDS
  localparam int END = 0;
  localparam int CFO = 1;
  localparam int SAMPLE = 2;
  localparam int ARM = 3;
  localparam int READ = 4;
  localparam int IDLE = 5;
  localparam int WAIT_DONE = 6;
  localparam int CHECK_TIME = 7;
  localparam int RESET = 8;
  localparam int REQUEST = 9;

  logic         clk = 1'b0;
  logic         reset;
  logic         fe_valid;
  logic [31:0]  fe_data;
  logic         fe_subframe;
  logic [15:0]  cfo_step;
  logic         cap_arm;
  logic [23:0]  cap_start_time;
  logic         cap_busy;
  logic         cap_done;
  logic [23:0]  sample_time;
  logic         rot_valid;
  logic         rot_request;
  logic [15:0]  rot_i;
  logic [15:0]  rot_q;
  logic         rot_subframe;
  logic [23:0]  rot_time;
  logic         ring_rd;
  logic [9:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;

  int          errors = 0;
  longint      cycle = 0;
  int          rot_file;
  int          rot_count = 0;
  longint      read_due [$];
  logic [127:0] read_expected [$];
  logic [127:0] expected_data;
  logic        armed_last_cycle = 1'b0;
  logic        busy_last_cycle = 1'b0;
  int          done_count = 0;

  always #0.47 clk = ~clk;

  ncs_capture dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .fe_valid       (fe_valid),
    .fe_data        (fe_data),
    .fe_subframe    (fe_subframe),
    .cfo_step       (cfo_step),
    .cap_arm        (cap_arm),
    .cap_start_time (cap_start_time),
    .cap_busy       (cap_busy),
    .cap_done       (cap_done),
    .sample_time    (sample_time),
    .rot_valid      (rot_valid),
    .rot_i          (rot_i),
    .rot_q          (rot_q),
    .rot_subframe   (rot_subframe),
    .rot_time       (rot_time),
    .rot_request    (rot_request),
    .ring_rd        (ring_rd),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_data   (ring_rd_data)
  );

  // OUTPUT CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!reset && rot_valid) begin
      int expected_i;
      int expected_q;
      int expected_subframe;
      int expected_time;
      if ($fscanf(rot_file, "%d %d %d %d", expected_i, expected_q, expected_subframe, expected_time) != 4) begin
        $display("ERROR: unexpected rot sample at time %0d", rot_time);
        errors++;
      end else if ($signed(rot_i) != expected_i || $signed(rot_q) != expected_q
                   || rot_subframe != expected_subframe[0] || rot_time != expected_time[23:0]) begin
        $display("ERROR: rot sample %0d is (%0d, %0d, %0d, %0d), expected (%0d, %0d, %0d, %0d)", rot_count,
                 $signed(rot_i), $signed(rot_q), rot_subframe, rot_time,
                 expected_i, expected_q, expected_subframe, expected_time);
        errors++;
      end
      rot_count++;
    end

    if (ring_rd && !reset) begin
      read_due.push_back(cycle + 3);
      read_expected.push_back(expected_data);
    end
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      if (ring_rd_data !== read_expected[0]) begin
        $display("ERROR: ring read due at cycle %0d gave %h, expected %h", cycle, ring_rd_data, read_expected[0]);
        errors++;
      end
      void'(read_due.pop_front());
      void'(read_expected.pop_front());
    end

    // cap_busy rises the cycle after cap_arm and falls with cap_done
    if (!reset) begin
      if (armed_last_cycle && !cap_busy) begin
        $display("ERROR: cap_busy low in the cycle after cap_arm");
        errors++;
      end
      if (cap_done && (cap_busy || !busy_last_cycle)) begin
        $display("ERROR: cap_done at cycle %0d without cap_busy falling", cycle);
        errors++;
      end
      if (busy_last_cycle && !cap_busy && !cap_done && !armed_last_cycle) begin
        $display("ERROR: cap_busy fell at cycle %0d without cap_done", cycle);
        errors++;
      end
      if (cap_done) begin
        done_count++;
      end
    end
    armed_last_cycle <= cap_arm;
    busy_last_cycle <= cap_busy;
  end

  // COMMAND LOOP
  initial begin
    string commands;
    string rot_name;
    int command_file;
    int op;
    longint argument [4];
    logic [127:0] word;
    int expected_dones;

    if (!$value$plusargs("commands=%s", commands) || !$value$plusargs("rot=%s", rot_name)) begin
      $fatal(1, "give +commands= and +rot=");
    end
    command_file = $fopen(commands, "r");
    rot_file = $fopen(rot_name, "r");
    expected_dones = 0;

    reset = 1'b1;
    fe_valid = 1'b0;
    fe_data = '0;
    fe_subframe = 1'b0;
    cfo_step = '0;
    cap_arm = 1'b0;
    cap_start_time = '0;
    rot_request = 1'b1;
    ring_rd = 1'b0;
    ring_rd_addr = '0;
    expected_data = '0;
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
        CFO: begin
          void'($fscanf(command_file, "%d", argument[0]));
          cfo_step = argument[0][15:0];
        end
        SAMPLE: begin
          void'($fscanf(command_file, "%d %d %d", argument[0], argument[1], argument[2]));
          fe_valid = 1'b1;
          fe_data = argument[0][31:0];
          fe_subframe = argument[1][0];
          @(negedge clk);
          fe_valid = 1'b0;
          fe_data = $urandom;
          fe_subframe = $urandom;
          repeat (argument[2] - 1) @(negedge clk);
        end
        ARM: begin
          void'($fscanf(command_file, "%d", argument[0]));
          cap_arm = 1'b1;
          cap_start_time = argument[0][23:0];
          expected_dones++;
          @(negedge clk);
          cap_arm = 1'b0;
          cap_start_time = $urandom;
        end
        READ: begin
          void'($fscanf(command_file, "%d %h", argument[0], word));
          ring_rd = 1'b1;
          ring_rd_addr = argument[0][9:0];
          expected_data = word;
          @(negedge clk);
          ring_rd = 1'b0;
          ring_rd_addr = $urandom;
        end
        REQUEST: begin
          void'($fscanf(command_file, "%d", argument[0]));
          rot_request = argument[0][0];
        end
        IDLE: begin
          void'($fscanf(command_file, "%d", argument[0]));
          repeat (argument[0]) @(negedge clk);
        end
        WAIT_DONE: begin
          void'($fscanf(command_file, "%d", argument[0]));
          for (int wait_cycle = 0; wait_cycle < argument[0] && done_count < expected_dones; wait_cycle++) begin
            @(negedge clk);
          end
          if (done_count != expected_dones) begin
            $display("ERROR: cap_done %0d times, expected %0d", done_count, expected_dones);
            errors++;
            done_count = expected_dones;
          end
        end
        CHECK_TIME: begin
          void'($fscanf(command_file, "%d", argument[0]));
          if (sample_time != argument[0][23:0]) begin
            $display("ERROR: sample_time %0d, expected %0d", sample_time, argument[0]);
            errors++;
          end
        end
        RESET: begin
          void'($fscanf(command_file, "%d %d", argument[0], argument[1]));
          reset = 1'b1;
          for (int reset_cycle = 0; reset_cycle < argument[0]; reset_cycle++) begin
            fe_valid = (reset_cycle % 3 == 1);
            fe_data = $urandom;
            ring_rd = (reset_cycle % 5 == 2);
            ring_rd_addr = $urandom;
            @(negedge clk);
          end
          reset = 1'b0;
          fe_valid = 1'b0;
          ring_rd = 1'b0;
          done_count = 0;
          expected_dones = 0;
          read_due.delete();
          read_expected.delete();
          repeat (argument[1]) @(negedge clk);
        end
        default: begin
          $fatal(1, "unknown command %0d", op);
        end
      endcase
    end

    repeat (8) @(negedge clk);
    if (!$feof(rot_file)) begin
      int extra;
      if ($fscanf(rot_file, "%d", extra) == 1) begin
        $display("ERROR: fewer rot samples than expected (%0d seen)", rot_count);
        errors++;
      end
    end
    $display("capture bench: %0d rot samples, %0d cycles", rot_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
