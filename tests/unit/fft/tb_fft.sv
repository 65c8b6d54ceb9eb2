// Unit testbench of the FFT, driven from a command file and logging what the unit produced.
`timescale 1ns/1ps
module tb_fft;

  logic         clk;
  logic         reset;
  logic         fft_start;
  logic [1:0]   fft_kind;
  logic [11:0]  fft_offset;
  logic [1:0]   fft_root;
  logic         fft_xbuf;
  logic         fft_busy;
  logic         fft_done;
  logic         ring_rd;
  logic [9:0]   ring_rd_addr;
  logic [127:0] ring_rd_data;
  logic         sss_active;
  logic         lane_slot;
  logic         lane_rd;
  logic [4:0]   lane_rd_addr;
  logic [63:0]  lane_rd_data;
  logic         crs_valid;
  logic [6:0]   crs_index;
  logic [15:0]  crs_i;
  logic [15:0]  crs_q;
  logic         crs_last;

  ncs_fft dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .fft_start    (fft_start),
    .fft_kind     (fft_kind),
    .fft_offset   (fft_offset),
    .fft_root     (fft_root),
    .fft_xbuf     (fft_xbuf),
    .fft_busy     (fft_busy),
    .fft_done     (fft_done),
    .ring_rd      (ring_rd),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .sss_active   (sss_active),
    .lane_slot    (lane_slot),
    .lane_rd      (lane_rd),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .crs_valid    (crs_valid),
    .crs_index    (crs_index),
    .crs_i        (crs_i),
    .crs_q        (crs_q),
    .crs_last     (crs_last)
  );

  // COMMANDS
  localparam int END = 0;
  localparam int RING = 1;
  localparam int START = 2;
  localparam int RESET_DURING = 3;
  localparam int LANES = 4;

  localparam int KIND_PSS = 0;
  localparam int KIND_SSS = 1;
  localparam int KIND_CRS = 2;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle;
  int log;
  int errors;
  int transform;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RING RESPONDER
  // Data are valid exactly three cycles after ring_rd and random otherwise.
  logic [127:0] ring [1024];
  logic         ring_valid1;
  logic         ring_valid2;
  logic [9:0]   ring_address1;
  logic [9:0]   ring_address2;
  int           ring_run;

  always @(posedge clk) begin
    ring_valid1 <= ring_rd && !reset;
    ring_address1 <= ring_rd_addr;
    ring_valid2 <= ring_valid1;
    ring_address2 <= ring_address1;
    if (ring_valid2) begin
      ring_rd_data <= ring[ring_address2];
    end else begin
      ring_rd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    if (ring_rd && !reset) begin
      ring_run <= ring_run + 1;
      if (ring_run >= 15) begin
        $fwrite(log, "E %0d ring_rd in 16 consecutive cycles\n", cycle);
        errors <= errors + 1;
      end
      if (ring_rd_addr > 10'd959) begin
        $fwrite(log, "E %0d ring read of word %0d outside the window\n", cycle, ring_rd_addr);
        errors <= errors + 1;
      end
    end else begin
      ring_run <= 0;
    end
  end

  // LANE READER
  // Reads X words in lane slots, only from buffers that hold a finished SSS
  // result and that the running transform does not write.
  logic [1:0]  x_written;
  int          x_target;
  logic [3:0]  lane_pending;
  logic [4:0]  lane_address [4];
  int          lane_issue [4];
  logic        lanes_on;

  always @(posedge clk) begin
    logic [4:0] address;
    logic       allowed;

    lane_rd <= 1'b0;
    address = {$urandom_range(1, 0) == 1, 4'($urandom_range(15, 0))};
    allowed = x_written[address[4]] && x_target != int'(address[4]);
    if (lanes_on && !reset && lane_slot && allowed && $urandom_range(3, 0) != 0) begin
      lane_rd <= 1'b1;
      lane_rd_addr <= address;
    end

    lane_pending <= {lane_pending[2:0], lane_rd && !reset};
    lane_address[0] <= lane_rd_addr;
    lane_issue[0] <= cycle;
    for (int i = 1; i < 4; i++) begin
      lane_address[i] <= lane_address[i - 1];
      lane_issue[i] <= lane_issue[i - 1];
    end
    if (lane_pending[2] && !reset) begin
      $fwrite(log, "L %0d %0d %016h\n", lane_issue[2], lane_address[2], lane_rd_data);
    end
  end

  // STAGE TIMES
  logic [1:0] last_stage;

  always @(posedge clk) begin
    last_stage <= dut.stage;
    if (dut.stage != last_stage) begin
      $fwrite(log, "S %0d %0d %0d\n", transform, dut.stage, cycle);
    end
  end

  // CRS STREAM
  always @(posedge clk) begin
    if (crs_valid) begin
      $fwrite(log, "C %0d %0d %0d %0d %0d %0d\n", transform, crs_index,
              $signed(crs_i), $signed(crs_q), crs_last, cycle);
    end
  end

  task automatic dump_words(input int kind, input logic xbuf);
    if (kind == KIND_PSS) begin
      for (int w = 0; w < 31; w++) begin
        $fwrite(log, "H %0d %0d %016h\n", transform, w, dut.u_work.u_ram.mem[64 + w]);
      end
    end
    if (kind == KIND_SSS) begin
      for (int w = 0; w < 16; w++) begin
        $fwrite(log, "X %0d %0d %016h\n", transform, w, dut.u_work.u_ram.mem[96 + 16 * int'(xbuf) + w]);
      end
    end
  endtask

  task automatic start_transform(input int kind, input int offset, input int root, input int xbuf);
    fft_start = 1'b1;
    fft_kind = 2'(kind);
    fft_offset = 12'(offset);
    fft_root = 2'(root);
    fft_xbuf = 1'(xbuf);
    x_target = (kind == KIND_SSS) ? xbuf : -1;
    @(negedge clk);
    fft_start = 1'b0;
    fft_kind = 2'($urandom);
    fft_offset = 12'($urandom);
    fft_root = 2'($urandom);
    fft_xbuf = 1'($urandom);
  endtask

  task automatic run_transform(input int kind, input int offset, input int root, input int xbuf);
    int start_cycle;

    start_cycle = cycle;
    start_transform(kind, offset, root, xbuf);
    while (!fft_done) begin
      @(negedge clk);
    end
    $fwrite(log, "T %0d %0d %0d %0d\n", transform, kind, start_cycle, cycle);
    dump_words(kind, 1'(xbuf));
    if (kind == KIND_SSS) begin
      x_written[xbuf] = 1'b1;
    end
    x_target = -1;
    transform++;
  endtask

  initial begin
    int file;
    int status;
    int op;
    int a;
    int b;
    int c;
    int d;
    string path;
    string log_path;

    cycle = 0;
    errors = 0;
    transform = 0;
    ring_run = 0;
    x_written = 2'b00;
    x_target = -1;
    lane_pending = 4'd0;
    lanes_on = 1'b0;
    sss_active = 1'b0;
    lane_rd = 1'b0;
    lane_rd_addr = 5'd0;
    fft_start = 1'b0;
    fft_kind = 2'd0;
    fft_offset = 12'd0;
    fft_root = 2'd0;
    fft_xbuf = 1'b0;
    reset = 1'b1;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log= file");
    end
    file = $fopen(path, "r");
    log = $fopen(log_path, "w");
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    forever begin
      status = $fscanf(file, "%d %d %d %d %d\n", op, a, b, c, d);
      if (status != 5 || op == END) begin
        break;
      end
      case (op)
        RING: begin
          $readmemh($sformatf("%s.ring%0d", path, a), ring);
        end
        LANES: begin
          lanes_on = a != 0;
          sss_active = a != 0;
          @(negedge clk);
        end
        START: begin
          repeat ($urandom_range(3, 0)) @(negedge clk);
          run_transform(a & 3, b, c, (a >> 2) & 1);
        end
        RESET_DURING: begin
          start_transform(a & 3, b, c, (a >> 2) & 1);
          repeat (d) @(negedge clk);
          lanes_on = 1'b0;
          repeat (4) @(negedge clk);
          reset = 1'b1;
          x_target = -1;
          repeat (4) @(negedge clk);
          reset = 1'b0;
          lanes_on = sss_active;
          $fwrite(log, "R %0d %0d\n", transform, cycle);
          transform++;
          status = $fscanf(file, "%d %d %d %d %d\n", op, a, b, c, d);
          if (status != 5 || op != START) begin
            $fatal(1, "a reset must be followed by a start");
          end
          run_transform(a & 3, b, c, (a >> 2) & 1);
        end
        default: begin
          $fatal(1, "unknown command %0d", op);
        end
      endcase
    end

    repeat (10) @(negedge clk);
    $fwrite(log, "D %0d %0d\n", errors, cycle);
    $fclose(log);
    $finish;
  end

endmodule
