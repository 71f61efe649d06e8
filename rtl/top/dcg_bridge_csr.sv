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
  logic   idle;
  logic   waiting;
  logic   done;
  logic   take;
  logic   refuse;
  logic   answered;
  logic   finish;
  logic   answer_error;

  // REQUEST SEEN LOW
  // seen_low is "csr_req seen low since this reset began". It is cleared at the first
  // clk_csr edge of a reset, the first at which reset_n is low, and set by every later
  // edge with csr_req low, the edges during the reset and the two of the reset
  // synchronizer's delay included. It has no other reset term, so that a request
  // raised during those edges is still performed. reset_held is reset_n's inverse one
  // edge late, and marks the first edge of a reset. Both power up random, so a request
  // held high through the power-up reset is performed once or refused. Their
  // clock gate is open in reset, until reset_held has followed reset_n, and while
  // seen_low is clear.
  logic   seen_low;
  logic   reset_held;
  logic   first_edge;
  logic   flag_clk;

  logic control_clk;
  logic command_clk;
  logic answer_clk;

  // ACKNOWLEDGE SYNCHRONIZER
  dcg_sync_2ff u_acknowledge_sync (
    .clk      (clk_csr),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // A request in IDLE is taken into the held request either way; it goes on to the
  // core half only with seen_low set. With seen_low clear it was held high through the
  // reset, and it is answered at once with csr_error and no effect (refuse).
  assign take = (state == IDLE) & csr_req;
  assign refuse = take & !seen_low;
  assign answered = (state == WAIT) & acknowledge_seen;
  assign finish = answered | refuse;
  assign first_edge = !reset_n & !reset_held;

  // CLOCK GATES
  dcg_clock_gate u_control_gate (
    .clk         (clk_csr),
    .enable      (csr_req | acknowledge_seen | (state != IDLE) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  dcg_clock_gate u_command_gate (
    .clk         (clk_csr),
    .enable      (take | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  dcg_clock_gate u_answer_gate (
    .clk         (clk_csr),
    .enable      (answered | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  dcg_clock_gate u_flag_gate (
    .clk         (clk_csr),
    .enable      (!reset_n | reset_held | !seen_low),
    .test_enable (scan_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    reset_held <= !reset_n;
    seen_low <= !first_edge & (seen_low | !csr_req);
  end

  // HANDSHAKE
  // After reset the half waits in SETTLE until the core half is seen idle, so a
  // request that was pending across the reset cannot be answered twice. A request
  // seen in IDLE with seen_low clear goes to DONE at once (refuse).
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      state <= SETTLE;
    end else begin
      case (state)
        SETTLE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (csr_req && seen_low) begin
            state <= WAIT;
          end else if (csr_req) begin
            state <= DONE;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!csr_req && !acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // LEVEL AND ACKNOWLEDGE
  // The request level rises with the move to WAIT and falls once the acknowledge is
  // seen; csr_ack rises on finish and falls in DONE.
  assign idle = (state == IDLE);
  assign waiting = (state == WAIT);
  assign done = (state == DONE);

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      request_level <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      request_level <= (request_level & ((idle & !csr_req) | !acknowledge_seen))
                     | (((idle & csr_req & seen_low) | request_level) & !waiting);
      csr_ack <= (csr_ack | finish) & (!done | (csr_ack & (waiting | csr_req | acknowledge_seen)));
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
  // answer is taken on the first cycle that the synchronized level is seen. A refused
  // request loads nothing: csr_rdata is still 0 from the reset, since nothing has been
  // answered since, and csr_error is high while its acknowledge is.
  always_ff @(posedge answer_clk) begin
    if (!reset_n) begin
      answer_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      answer_error <= acknowledge_error;
      csr_rdata <= acknowledge_rdata;
    end
  end

  assign csr_error = answer_error | (csr_ack & !seen_low);

endmodule
