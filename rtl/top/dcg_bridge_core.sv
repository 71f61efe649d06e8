// Core half of the register-port bridge, in the clk_core domain.
module dcg_bridge_core (
  input  logic        clk_core,
  input  logic        reset_n,        // rst_csr_n synchronized into clk_core
  input  logic        core_reset_n,   // reset of the rest of the core domain
  input  logic        scan_enable,

  // from and to the csr half
  input  logic        request_level,
  input  logic        request_write,
  input  logic [3:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_level,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_rdata,

  // towards the registers
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    BUSY,
    ANSWER
  } state_t;

  state_t state;
  logic   request_seen;
  logic   accept;
  logic   refuse;
  logic   finish;

  logic control_clk;
  logic command_clk;
  logic answer_clk;

  // REQUEST SYNCHRONIZER
  dcg_sync_2ff u_request_sync (
    .clk      (clk_core),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // A request that finds the core domain in reset, or an access that is still open
  // when the core domain enters reset, is answered with an error. The engine and
  // registers restart from reset, so no later response can belong to that access.
  assign accept = (state == IDLE) & request_seen & core_reset_n;
  assign refuse = ((state == IDLE) & request_seen & !core_reset_n) | ((state == BUSY) & !core_reset_n);
  assign finish = refuse | ((state == BUSY) & response_done);

  // CLOCK GATES
  dcg_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (request_seen | (state != IDLE) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  dcg_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (accept | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  // The answer gate stays closed in the port's reset, so the answer is kept: the port half
  // can still take it during its own reset synchronizer's delay, after this half has
  // dropped the level, and must then read the answer's data and error flag.
  dcg_clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (finish),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  // HANDSHAKE
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      state <= SETTLE;
      access <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access <= accept;
      case (state)
        SETTLE: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (refuse) begin
            acknowledge_level <= 1'b1;
            state <= ANSWER;
          end else if (accept) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (finish) begin
            acknowledge_level <= 1'b1;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD ACCESS
  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // ANSWER
  always_ff @(posedge answer_clk) begin
    if (!reset_n) begin
      acknowledge_error <= 1'b0;
      acknowledge_rdata <= '0;
    end else begin
      acknowledge_error <= refuse | response_error;
      acknowledge_rdata <= refuse ? '0 : response_rdata;
    end
  end

endmodule
