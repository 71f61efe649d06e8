// One polyphase lane of the cell-code generator, hardened once and placed eight times.
module dcg_tile
  import dcg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                  scan_in,       // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  scan_out,
  input  logic [SAMPLE_WIDTH-1:0]     iq_i,
  input  logic [SAMPLE_WIDTH-1:0]     iq_q,
  input  logic                        iq_live,
  input  logic                        iq_run,
  output logic [TABLE_ADDR_WIDTH-1:0] tbl_addr,
  output logic                        tbl_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TABLE_WORD_WIDTH-1:0] tbl_coef,      // cleared low bits unused below COEF_WIDTH 16
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [COUNT_WIDTH-1:0]      dwa_count_a,
  output logic [COUNT_WIDTH-1:0]      dwa_count_b,
  input  logic [COUNT_WIDTH-1:0]      dwa_start_a,
  input  logic [COUNT_WIDTH-1:0]      dwa_start_b,
  output logic [CODE_WIDTH-1:0]       cell_code
);

  localparam int FIELD_WIDTH = 16;
  localparam int FIELDS = TABLE_WORD_WIDTH / FIELD_WIDTH;
  localparam int ADDRESS_EDGE = 3;
  localparam int COEF_EDGE = 5;
  localparam int ROUND_EDGE = 9;
  localparam int DECODE_EDGE = 13;

  assign scan_out = '0;

  // RESET DISTRIBUTION
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // STAGE CLOCKS AND RUN FLAGS
  logic [LATENCY:0] run;
  logic [LATENCY:1] stage_clk;

  assign run[0] = iq_run;

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage
    dcg_stage_clock u_clock (
      .clk         (clk_core),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .run_in      (run[stage-1]),
      .gated_clk   (stage_clk[stage]),
      .run         (run[stage])
    );
  end

  assign tbl_read = run[ADDRESS_EDGE];

  // SAMPLES AND LIVE FLAG, EDGES 1 TO 4
  localparam int CARRY_WIDTH = 2*SAMPLE_WIDTH + 1;

  logic [CARRY_WIDTH-1:0] carried [COEF_EDGE];

  assign carried[0] = {iq_live, iq_i, iq_q};

  for (genvar stage = 1; stage < COEF_EDGE; stage++) begin : g_carry
    logic [CARRY_WIDTH-1:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= carried[stage-1];
      end
    end

    assign carried[stage] = held;
  end

  // TABLE ADDRESS, EDGES 2 AND 3
  dcg_table_address u_address (
    .clk_magnitude (stage_clk[2]),
    .clk_address   (stage_clk[ADDRESS_EDGE]),
    .reset_n       (reset_n),
    .sample_i      (carried[1][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
    .sample_q      (carried[1][SAMPLE_WIDTH-1:0]),
    .table_address (tbl_addr)
  );

  // SECTOR, EDGES 4 TO 14
  logic [PHASE_WIDTH-1:0] sector [ADDRESS_EDGE:LATENCY-1];

  assign sector[ADDRESS_EDGE] = tbl_addr[TABLE_ADDR_WIDTH-1 -: PHASE_WIDTH];

  for (genvar stage = ADDRESS_EDGE + 1; stage < LATENCY; stage++) begin : g_sector
    logic [PHASE_WIDTH-1:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= sector[stage-1];
      end
    end

    assign sector[stage] = held;
  end

  // COEFFICIENTS, EDGE 5
  logic                                live_4;
  logic [FIELDS-1:0][COEF_WIDTH-1:0]   coef_next;
  logic [FIELDS-1:0][COEF_WIDTH-1:0]   coef;
  logic [SAMPLE_WIDTH-1:0]             sample_i_5;
  logic [SAMPLE_WIDTH-1:0]             sample_q_5;

  assign live_4 = carried[COEF_EDGE-1][CARRY_WIDTH-1];

  // A sample that is not live takes zero coefficients, whatever word the table returned.
  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      coef_next[field] = live_4 ? tbl_coef[FIELD_WIDTH*field + FIELD_WIDTH-1 -: COEF_WIDTH] : '0;
    end
  end

  always_ff @(posedge stage_clk[COEF_EDGE]) begin
    if (!reset_n) begin
      coef <= '0;
      sample_i_5 <= '0;
      sample_q_5 <= '0;
    end else begin
      coef <= coef_next;
      sample_i_5 <= carried[COEF_EDGE-1][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      sample_q_5 <= carried[COEF_EDGE-1][SAMPLE_WIDTH-1:0];
    end
  end

  // CHANGE OF BASIS, EDGES 6 TO 9
  logic [VALUE_WIDTH-1:0] value_a;
  logic [VALUE_WIDTH-1:0] value_b;

  dcg_product_sum u_sum_a (
    .clk_rows     (stage_clk[6]),
    .clk_compress (stage_clk[7]),
    .clk_add      (stage_clk[8]),
    .clk_round    (stage_clk[ROUND_EDGE]),
    .reset_n      (reset_n),
    .coef_i       (coef[0]),
    .coef_q       (coef[1]),
    .sample_i     (sample_i_5),
    .sample_q     (sample_q_5),
    .value        (value_a)
  );

  dcg_product_sum u_sum_b (
    .clk_rows     (stage_clk[6]),
    .clk_compress (stage_clk[7]),
    .clk_add      (stage_clk[8]),
    .clk_round    (stage_clk[ROUND_EDGE]),
    .reset_n      (reset_n),
    .coef_i       (coef[2]),
    .coef_q       (coef[3]),
    .sample_i     (sample_i_5),
    .sample_q     (sample_q_5),
    .value        (value_b)
  );

  assign dwa_count_a = value_a[VALUE_WIDTH-1:LSB_WIDTH];
  assign dwa_count_b = value_b[VALUE_WIDTH-1:LSB_WIDTH];

  // VALUES WHILE THE POINTERS ARE FORMED, EDGES 10 TO 12
  logic [2*VALUE_WIDTH-1:0] values [ROUND_EDGE:DECODE_EDGE-1];

  assign values[ROUND_EDGE] = {value_b, value_a};

  for (genvar stage = ROUND_EDGE + 1; stage < DECODE_EDGE; stage++) begin : g_value
    logic [2*VALUE_WIDTH-1:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= values[stage-1];
      end
    end

    assign values[stage] = held;
  end

  // SLOT CODES, EDGES 13 TO 15
  logic [UNARY_CELLS-1:0] unary_a;
  logic [UNARY_CELLS-1:0] unary_b;
  logic [LSB_WIDTH-1:0]   binary_a;
  logic [LSB_WIDTH-1:0]   binary_b;

  dcg_slot_code u_slot_a (
    .clk_decode (stage_clk[DECODE_EDGE]),
    .clk_rotate (stage_clk[DECODE_EDGE+1]),
    .clk_output (stage_clk[LATENCY]),
    .reset_n    (reset_n),
    .value      (values[DECODE_EDGE-1][VALUE_WIDTH-1:0]),
    .start      (dwa_start_a),
    .unary      (unary_a),
    .binary     (binary_a)
  );

  dcg_slot_code u_slot_b (
    .clk_decode (stage_clk[DECODE_EDGE]),
    .clk_rotate (stage_clk[DECODE_EDGE+1]),
    .clk_output (stage_clk[LATENCY]),
    .reset_n    (reset_n),
    .value      (values[DECODE_EDGE-1][2*VALUE_WIDTH-1:VALUE_WIDTH]),
    .start      (dwa_start_b),
    .unary      (unary_b),
    .binary     (binary_b)
  );

  // PHASE INDEXES, EDGE 15
  logic [PHASE_WIDTH-1:0] phase_a;
  logic [PHASE_WIDTH-1:0] phase_b;

  // Slot b resets to phase 1, which is lane bit 268 of the muted code.
  always_ff @(posedge stage_clk[LATENCY]) begin
    if (!reset_n) begin
      phase_a <= '0;
      phase_b <= PHASE_WIDTH'(1);
    end else begin
      phase_a <= sector[LATENCY-1];
      phase_b <= sector[LATENCY-1] + PHASE_WIDTH'(1);
    end
  end

  assign cell_code = {phase_b, binary_b, unary_b, phase_a, binary_a, unary_a};

endmodule
