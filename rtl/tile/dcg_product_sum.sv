// One sum of two coefficient-sample products, rounded and saturated to a 12-bit value.
module dcg_product_sum
  import dcg_pkg::*;
(
  input  logic                    clk_rows,       // edge 6
  input  logic                    clk_compress,   // edge 7
  input  logic                    clk_add,        // edge 8
  input  logic                    clk_round,      // edge 9
  input  logic                    reset_n,
  input  logic [COEF_WIDTH-1:0]   coef_i,         // upper bits of the coefficient of I
  input  logic [COEF_WIDTH-1:0]   coef_q,         // upper bits of the coefficient of Q
  input  logic [SAMPLE_WIDTH-1:0] sample_i,
  input  logic [SAMPLE_WIDTH-1:0] sample_q,
  output logic [VALUE_WIDTH-1:0]  value
);

  localparam int FIELD_WIDTH = TABLE_WORD_WIDTH / 4;
  localparam int ROUND_SHIFT = PRODUCT_SHIFT - (FIELD_WIDTH - COEF_WIDTH);
  localparam int DIGITS = (COEF_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = SAMPLE_WIDTH + 1;
  localparam int SUM_WIDTH = COEF_WIDTH + SAMPLE_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - ROUND_SHIFT;
  localparam int OPERANDS = 2*DIGITS + 3;

  // The sum is formed on the upper coefficient bits alone, so the rounding half and the shift
  // both move down by the number of cleared bits. The offset also takes back the 2^16 that each
  // row's flipped sign bit adds at the row's weight.
  function automatic logic [SUM_WIDTH-1:0] sum_offset();
    logic [SUM_WIDTH-1:0] offset;
    offset = SUM_WIDTH'(1) << (ROUND_SHIFT - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      offset = offset - (SUM_WIDTH'(2) << (SAMPLE_WIDTH + 2*digit));
    end
    return offset;
  endfunction

  localparam logic [SUM_WIDTH-1:0] SUM_OFFSET = sum_offset();

  // BOOTH DIGITS
  logic [2*DIGITS-1:0] extended_i;
  logic [2*DIGITS-1:0] extended_q;
  logic [2*DIGITS:0]   digits_i;
  logic [2*DIGITS:0]   digits_q;

  assign extended_i = (2*DIGITS)'(signed'(coef_i));
  assign extended_q = (2*DIGITS)'(signed'(coef_q));
  assign digits_i = {extended_i, 1'b0};
  assign digits_q = {extended_q, 1'b0};

  // PARTIAL PRODUCTS
  logic [DIGITS-1:0][ROW_WIDTH-1:0] rows_i_next;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] rows_q_next;
  logic [DIGITS-1:0]                negative_i_next;
  logic [DIGITS-1:0]                negative_q_next;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    dcg_booth_row u_row_i (
      .digit        (digits_i[2*digit +: 3]),
      .multiplicand (sample_i),
      .row          (rows_i_next[digit]),
      .negative     (negative_i_next[digit])
    );

    dcg_booth_row u_row_q (
      .digit        (digits_q[2*digit +: 3]),
      .multiplicand (sample_q),
      .row          (rows_q_next[digit]),
      .negative     (negative_q_next[digit])
    );
  end

  // EDGE 6 REGISTERS
  logic [DIGITS-1:0][ROW_WIDTH-1:0] rows_i;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] rows_q;
  logic [DIGITS-1:0]                negative_i;
  logic [DIGITS-1:0]                negative_q;

  always_ff @(posedge clk_rows) begin
    if (!reset_n) begin
      rows_i <= '0;
      rows_q <= '0;
      negative_i <= '0;
      negative_q <= '0;
    end else begin
      rows_i <= rows_i_next;
      rows_q <= rows_q_next;
      negative_i <= negative_i_next;
      negative_q <= negative_q_next;
    end
  end

  // OPERAND ALIGNMENT
  logic [OPERANDS-1:0][SUM_WIDTH-1:0] operands;
  logic [SUM_WIDTH-1:0]               spread_negative_i;
  logic [SUM_WIDTH-1:0]               spread_negative_q;

  always_comb begin
    spread_negative_i = '0;
    spread_negative_q = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      spread_negative_i[2*digit] = negative_i[digit];
      spread_negative_q[2*digit] = negative_q[digit];
    end
  end

  assign operands[0] = SUM_OFFSET;
  assign operands[1] = spread_negative_i;
  assign operands[2] = spread_negative_q;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_align
    assign operands[3 + 2*digit] = SUM_WIDTH'(rows_i[digit]) << (2*digit);
    assign operands[4 + 2*digit] = SUM_WIDTH'(rows_q[digit]) << (2*digit);
  end

  // COMPRESSION
  logic [SUM_WIDTH-1:0] sum_next;
  logic [SUM_WIDTH-1:0] carry_next;

  dcg_csa_tree #(
    .ROWS  (OPERANDS),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (operands),
    .sum   (sum_next),
    .carry (carry_next)
  );

  // EDGE 7 REGISTERS
  logic [SUM_WIDTH-1:0] partial_sum;
  logic [SUM_WIDTH-1:0] partial_carry;

  always_ff @(posedge clk_compress) begin
    if (!reset_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= sum_next;
      partial_carry <= carry_next;
    end
  end

  // FINAL ADD
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]     total;   // low bits only carry into the kept part
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROUNDED_WIDTH-1:0] rounded;

  assign total = partial_sum + partial_carry;

  always_ff @(posedge clk_add) begin
    if (!reset_n) begin
      rounded <= '0;
    end else begin
      rounded <= total[SUM_WIDTH-1:ROUND_SHIFT];
    end
  end

  // SATURATION
  logic [VALUE_WIDTH-1:0] saturated;

  always_comb begin
    if (rounded[ROUNDED_WIDTH-1]) begin
      saturated = '0;
    end else if (rounded[ROUNDED_WIDTH-2:VALUE_WIDTH] != '0) begin
      saturated = '1;
    end else begin
      saturated = rounded[VALUE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk_round) begin
    if (!reset_n) begin
      value <= '0;
    end else begin
      value <= saturated;
    end
  end

endmodule
