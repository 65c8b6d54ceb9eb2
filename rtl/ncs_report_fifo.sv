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
  logic        read;

  logic [63:0] head;                // copy of the oldest word
  logic [63:0] head_stay;
  logic [63:0] head_advance;

  assign full = count[3];
  assign level = count;
  assign rpt_valid = (count != 4'd0) & ~reset;
  assign rpt_data = head;

  assign write = push;
  assign read = rpt_valid & rpt_ready;

  // CLOCK GATE
  logic gclk;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | push | read),
    .test_enable (scan_en),
    .gclk        (gclk)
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
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, read};
    end
  end

  // OUTPUT REGISTER
  // The oldest word is kept in its own register, so that the port is driven
  // from a flop and rpt_ready only selects between two prepared words.
  assign head_stay = (count == 4'd0) ? push_data : head;
  assign head_advance = (count == 4'd1) ? push_data : words[read_pointer + 3'd1];

  always_ff @(posedge gclk) begin
    if (read) begin
      head <= head_advance;
    end else begin
      head <= head_stay;
    end
  end

  // PROTOCOL CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full)) else $error("report pushed while the FIFO is full");
    end
  end

  // STORAGE
  always_ff @(posedge gclk) begin
    if (write && !reset) begin
      words[write_pointer] <= push_data;
    end
  end

endmodule
