// Report FIFO of eight 64-bit words on a valid/ready stream.
module ncs_report_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic [3:0]  level,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  logic [63:0] words [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        write;

  logic [63:0] head;                // copy of the oldest word
  logic [63:0] head_stay;
  logic [63:0] head_advance;
  logic [63:0] head_read;
  logic [2:0]  read_pointer_read;
  logic [3:0]  count_stay;
  logic [3:0]  count_read;

  assign full = count[3];
  assign level = count;
  assign rpt_valid = (count != 4'd0) & ~reset;
  assign rpt_data = head;

  assign write = push;
  assign read_pointer_read = rpt_valid ? read_pointer + 3'd1 : read_pointer;
  assign count_stay = count + {3'd0, write};
  assign count_read = count + {3'd0, write} - {3'd0, rpt_valid};

  // CLOCK GATES
  // rpt_ready arrives too late for a gate's enable, so the pointers and the
  // head are clocked while a word is valid. The storage changes only on a
  // push and has a gate of its own, which stays shut while a word waits.
  logic gclk;
  logic store_clock;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | push | rpt_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  ncs_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (reset | push),
    .test_enable (scan_en),
    .gclk        (store_clock)
  );

  // POINTERS
  always_ff @(posedge gclk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      read_pointer <= rpt_ready ? read_pointer_read : read_pointer;
      count <= rpt_ready ? count_read : count_stay;
    end
  end

  // OUTPUT REGISTER
  // The oldest word is kept in its own register, so that the port is driven
  // from a flop. rpt_ready arrives late in the cycle, so every register that
  // it steers has both of its next values prepared, and rpt_ready is the last
  // select in front of them.
  assign head_stay = (count == 4'd0) ? push_data : head;
  assign head_advance = (count == 4'd1) ? push_data : words[read_pointer + 3'd1];
  assign head_read = rpt_valid ? head_advance : head_stay;

  always_ff @(posedge gclk) begin
    head <= rpt_ready ? head_read : head_stay;
  end

  // PROTOCOL CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full)) else $error("report pushed while the FIFO is full");
    end
  end

  // STORAGE
  always_ff @(posedge store_clock) begin
    if (write && !reset) begin
      words[write_pointer] <= push_data;
    end
  end

endmodule
