// Unit testbench of the CRS measurement, driven from a command file.
`timescale 1ns/1ps
module tb_crs;

  logic        clk;
  logic        reset;
  logic        crs_start;
  logic [8:0]  crs_nid;
  logic        crs_symbol;
  logic [4:0]  crs_ns;
  logic [3:0]  crs_l;
  logic        crs_finish;
  logic        crs_busy;
  logic        crs_done;
  logic        crs_valid;
  logic [6:0]  crs_index;
  logic [15:0] crs_i;
  logic [15:0] crs_q;
  logic        crs_last;
  logic [23:0] rsrp;
  logic [23:0] rssi;
  logic [15:0] rsrq;

  ncs_crs dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .crs_start  (crs_start),
    .crs_nid    (crs_nid),
    .crs_symbol (crs_symbol),
    .crs_ns     (crs_ns),
    .crs_l      (crs_l),
    .crs_finish (crs_finish),
    .crs_busy   (crs_busy),
    .crs_done   (crs_done),
    .crs_valid  (crs_valid),
    .crs_index  (crs_index),
    .crs_i      (crs_i),
    .crs_q      (crs_q),
    .crs_last   (crs_last),
    .rsrp       (rsrp),
    .rssi       (rssi),
    .rsrq       (rsrq)
  );

  // COMMANDS
  localparam int END = 0;
  localparam int START = 1;
  localparam int SYMBOL = 2;
  localparam int SUBCARRIER = 3;
  localparam int FINISH = 4;
  localparam int EXPECT = 5;
  localparam int RESET = 6;
  localparam int WAIT_IDLE = 7;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle;
  int done_pulses;
  int errors;
  int measurements;
  int finish_cycle;
  int symbol_cycle;
  int longest_symbol;
  int longest_finish;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (crs_done) begin
      done_pulses <= done_pulses + 1;
    end
  end

  task automatic idle_inputs();
    crs_start = 1'b0;
    crs_symbol = 1'b0;
    crs_finish = 1'b0;
    crs_valid = 1'b0;
    crs_last = 1'b0;
  endtask

  task automatic wait_idle();
    while (crs_busy) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int file;
    int status;
    int op;
    int a;
    int b;
    int c;
    int d;
    int e;
    string path;

    cycle = 0;
    done_pulses = 0;
    errors = 0;
    measurements = 0;
    longest_symbol = 0;
    longest_finish = 0;
    idle_inputs();
    crs_nid = '0;
    crs_ns = '0;
    crs_l = '0;
    crs_index = '0;
    crs_i = '0;
    crs_q = '0;
    reset = 1'b1;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    forever begin
      status = $fscanf(file, "%d %d %d %d %d %d\n", op, a, b, c, d, e);
      if (status != 6 || op == END) begin
        break;
      end
      case (op)
        START: begin
          wait_idle();
          crs_start = 1'b1;
          crs_nid = 9'(a);
          @(negedge clk);
          idle_inputs();
        end
        SYMBOL: begin
          wait_idle();
          crs_symbol = 1'b1;
          crs_ns = 5'(a);
          crs_l = 4'(b);
          symbol_cycle = cycle;
          @(negedge clk);
          idle_inputs();
          crs_ns = 'x;
          crs_l = 'x;
          if (!crs_busy) begin
            $error("crs_busy low in the cycle after crs_symbol");
            errors++;
          end
          repeat (c - 1) @(negedge clk);
        end
        SUBCARRIER: begin
          repeat (a) @(negedge clk);
          crs_valid = 1'b1;
          crs_index = 7'(b);
          crs_i = 16'(c);
          crs_q = 16'(d);
          crs_last = e[0];
          @(negedge clk);
          crs_valid = 1'b0;
          crs_last = 1'b0;
          crs_index = 'x;
          crs_i = 'x;
          crs_q = 'x;
        end
        WAIT_IDLE: begin
          wait_idle();
          if (cycle - symbol_cycle > longest_symbol) begin
            longest_symbol = cycle - symbol_cycle;
          end
        end
        FINISH: begin
          if (a == 0) begin
            wait_idle();
          end
          crs_finish = 1'b1;
          finish_cycle = cycle;
          @(negedge clk);
          idle_inputs();
          while (!crs_done) begin
            @(negedge clk);
          end
          if (cycle - finish_cycle > longest_finish) begin
            longest_finish = cycle - finish_cycle;
          end
        end
        EXPECT: begin
          measurements++;
          if (rsrp !== 24'(a) || rssi !== 24'(b) || rsrq !== 16'(c)) begin
            $error("measurement %0d: rsrp %0d rssi %0d rsrq %0d, expected %0d %0d %0d",
                   measurements, rsrp, rssi, rsrq, a, b, c);
            errors++;
          end
          @(negedge clk);
          if (crs_done) begin
            $error("crs_done longer than one cycle");
            errors++;
          end
        end
        RESET: begin
          // Garbage on the stream port while the reset is held
          reset = 1'b1;
          repeat (a) begin
            crs_valid = b[0];
            crs_index = 7'd5;
            crs_i = 16'h7fff;
            crs_q = 16'h8000;
            @(negedge clk);
          end
          reset = 1'b0;
          idle_inputs();
        end
        default: begin
          $fatal(1, "unknown command %0d", op);
        end
      endcase
    end

    // Every gate is closed once the unit is idle
    repeat (8) @(negedge clk);
    if (dut.unit_enable || dut.datapath_enable || dut.buffer_enable) begin
      $error("clock gate open while the unit is idle");
      errors++;
    end
    if (done_pulses != measurements) begin
      $error("%0d crs_done pulses for %0d measurements", done_pulses, measurements);
      errors++;
    end

    $display("measurements %0d, errors %0d, longest symbol %0d cycles, longest finish %0d cycles",
             measurements, errors, longest_symbol, longest_finish);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
