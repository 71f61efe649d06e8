// Register-port half of the bridge, in the clk_csr domain.
module dcg_bridge_csr (
  input  logic        clk_csr,
  input  logic        reset_n,
  input  logic        scan_enable,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [3:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata,

  // towards the core half
  output logic        request_level,
  output logic        request_write,
  output logic [3:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   accept;
  logic   finish;

  logic control_clk;
  logic command_clk;
  logic answer_clk;

  // ACKNOWLEDGE SYNCHRONIZER
  dcg_sync_2ff u_acknowledge_sync (
    .clk      (clk_csr),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  assign accept = (state == IDLE) & csr_req;
  assign finish = (state == WAIT) & acknowledge_seen;

  // CLOCK GATES
  dcg_clock_gate u_control_gate (
    .clk         (clk_csr),
    .enable      (csr_req | acknowledge_seen | (state != IDLE) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  dcg_clock_gate u_command_gate (
    .clk         (clk_csr),
    .enable      (accept | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  dcg_clock_gate u_answer_gate (
    .clk         (clk_csr),
    .enable      (finish | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  // HANDSHAKE
  // After reset the half waits in SETTLE until the core half is seen idle, so a
  // request that was pending across the reset cannot be answered twice.
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      state <= SETTLE;
      request_level <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (csr_req) begin
            request_level <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            request_level <= 1'b0;
            csr_ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!csr_req && !acknowledge_seen) begin
            csr_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= csr_write;
      request_addr <= csr_addr;
      request_wdata <= csr_wdata;
    end
  end

  // ANSWER
  // The core half holds its answer while its acknowledge level is high, so the
  // answer is taken on the first cycle that the synchronized level is seen.
  always_ff @(posedge answer_clk) begin
    if (!reset_n) begin
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_error <= acknowledge_error;
      csr_rdata <= acknowledge_rdata;
    end
  end

endmodule
