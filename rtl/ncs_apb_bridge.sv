// APB slave in the APB clock domain with a request and acknowledge handshake into the core domain.
module ncs_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        core_reset_flag,
  output logic        core_reset_flag_ack,
  output logic        apb_reset_flag,
  input  logic        apb_reset_flag_ack
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state;

  logic ready;

  logic ack_sync;
  logic flag_sync;
  logic apb_flag_ack_sync;
  logic access;
  logic start;
  logic refuse;
  logic answer;
  logic abort;

  // SYNCHRONIZERS
  ncs_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .reset (reset),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  ncs_sync #(
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk   (pclk),
    .reset (reset),
    .d     (core_reset_flag),
    .q     (flag_sync)
  );

  ncs_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_flag_ack_sync (
    .clk   (pclk),
    .reset (reset),
    .d     (apb_reset_flag_ack),
    .q     (apb_flag_ack_sync)
  );

  // CLOCK GATE
  logic gate_enable;
  logic gclk;

  assign gate_enable = reset
                     | apb_psel
                     | (state != IDLE)
                     | (flag_sync != core_reset_flag_ack)
                     | apb_reset_flag;

  ncs_clock_gate u_gate (
    .clk         (pclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // TRANSFER CONTROL
  assign access = (state == IDLE) & apb_psel & apb_penable;
  assign refuse = access & flag_sync;
  // After its reset this side raises no request until the core side has
  // acknowledged apb_reset_flag and the acknowledge has fallen, so that the
  // core side has finished with any request from before the reset.
  assign start = access & ~flag_sync & ~core_reset_flag_ack & ~ack_sync
               & ~apb_reset_flag & ~apb_flag_ack_sync;
  assign abort = (state == WAIT_ACK) & flag_sync;
  assign answer = (state == WAIT_ACK) & ~flag_sync & ack_sync;

  always_ff @(posedge gclk) begin
    if (reset) begin
      state <= IDLE;
      bridge_req <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      core_reset_flag_ack <= 1'b0;
      apb_reset_flag <= 1'b1;
    end else begin
      core_reset_flag_ack <= flag_sync;
      if (apb_flag_ack_sync) begin
        apb_reset_flag <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (refuse) begin
            state <= DONE;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (start) begin
            state <= WAIT_ACK;
            bridge_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (abort) begin
            state <= DONE;
            bridge_req <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (answer) begin
            state <= DONE;
            bridge_req <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= bridge_error;
            apb_prdata <= bridge_rdata;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Ready is masked in the first cycle of a reset, before the reset has
  // reached its flop.
  assign apb_pready = ready & ~reset;

  // TRANSFER REGISTERS
  always_ff @(posedge gclk) begin
    if (start) begin
      bridge_write <= apb_pwrite;
      bridge_addr <= apb_paddr;
      bridge_wdata <= apb_pwdata;
    end
  end

endmodule
