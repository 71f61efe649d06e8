// Sector and bin of a sample, registered as its table address.
module dcg_table_address
  import dcg_pkg::*;
(
  input  logic                        clk_magnitude,   // edge 2
  input  logic                        clk_address,     // edge 3
  input  logic                        reset_n,
  input  logic [SAMPLE_WIDTH-1:0]     sample_i,
  input  logic [SAMPLE_WIDTH-1:0]     sample_q,
  output logic [TABLE_ADDR_WIDTH-1:0] table_address
);

  localparam int PRODUCT_WIDTH = 2*SAMPLE_WIDTH - 2;   // magnitude up to 2^15, T below 2^15
  localparam int BIN_WIDTH = TABLE_ADDR_WIDTH - PHASE_WIDTH;
  localparam logic [SAMPLE_WIDTH-1:0] TIE_LONG = SAMPLE_WIDTH'(1) << (SAMPLE_WIDTH - 1);
  localparam logic [SAMPLE_WIDTH-1:0] TIE_SHORT = SAMPLE_WIDTH'(TAN_CONSTANT / 2);

  // SIGNS AND MAGNITUDES
  logic                    negative_i;
  logic                    negative_q;
  logic                    zero_i;
  logic                    zero_q;
  logic [SAMPLE_WIDTH-2:0] ones_i;
  logic [SAMPLE_WIDTH-2:0] ones_q;

  assign negative_i = sample_i[SAMPLE_WIDTH-1];
  assign negative_q = sample_q[SAMPLE_WIDTH-1];
  assign zero_i = (sample_i == '0);
  assign zero_q = (sample_q == '0);
  assign ones_i = sample_i[SAMPLE_WIDTH-2:0] ^ {(SAMPLE_WIDTH-1){negative_i}};
  assign ones_q = sample_q[SAMPLE_WIDTH-2:0] ^ {(SAMPLE_WIDTH-1){negative_q}};

  // PRODUCTS WITH T
  logic [PRODUCT_WIDTH-1:0] product_sum_i_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_i_next;
  logic [PRODUCT_WIDTH-1:0] product_sum_q_next;
  logic [PRODUCT_WIDTH-1:0] product_carry_q_next;

  dcg_tan_product #(
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_product_i (
    .ones     (ones_i),
    .negative (negative_i),
    .sum      (product_sum_i_next),
    .carry    (product_carry_i_next)
  );

  dcg_tan_product #(
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_product_q (
    .ones     (ones_q),
    .negative (negative_q),
    .sum      (product_sum_q_next),
    .carry    (product_carry_q_next)
  );

  // QUADRANT
  logic [1:0] quadrant_next;
  logic       on_axis_next;

  assign quadrant_next[1] = negative_q;
  assign quadrant_next[0] = negative_q ? !(negative_i | zero_i) : negative_i;
  assign on_axis_next = zero_q & !negative_i;

  // EDGE 2 REGISTERS
  logic [SAMPLE_WIDTH-1:0]  magnitude_i;
  logic [SAMPLE_WIDTH-1:0]  magnitude_q;
  logic [PRODUCT_WIDTH-1:0] product_sum_i;
  logic [PRODUCT_WIDTH-1:0] product_carry_i;
  logic [PRODUCT_WIDTH-1:0] product_sum_q;
  logic [PRODUCT_WIDTH-1:0] product_carry_q;
  logic [1:0]               quadrant;
  logic                     on_axis;     // Q = 0 and I >= 0, sector 0

  always_ff @(posedge clk_magnitude) begin
    if (!reset_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
      product_sum_i <= '0;
      product_carry_i <= '0;
      product_sum_q <= '0;
      product_carry_q <= '0;
      quadrant <= '0;
      on_axis <= 1'b0;
    end else begin
      magnitude_i <= {1'b0, ones_i} + SAMPLE_WIDTH'(negative_i);
      magnitude_q <= {1'b0, ones_q} + SAMPLE_WIDTH'(negative_q);
      product_sum_i <= product_sum_i_next;
      product_carry_i <= product_carry_i_next;
      product_sum_q <= product_sum_q_next;
      product_carry_q <= product_carry_q_next;
      quadrant <= quadrant_next;
      on_axis <= on_axis_next;
    end
  end

  // BOUNDARY TESTS
  logic q_within_i;    // |Q| x 2^16 <= |I| x T
  logic i_within_q;    // |I| x 2^16 <= |Q| x T
  logic q_on_i;        // |Q| x 2^16 = |I| x T
  logic i_on_q;        // |I| x 2^16 = |Q| x T

  dcg_scaled_compare #(
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_compare_q (
    .product_sum   (product_sum_i),
    .product_carry (product_carry_i),
    .magnitude     (magnitude_q),
    .at_most       (q_within_i)
  );

  dcg_scaled_compare #(
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_compare_i (
    .product_sum   (product_sum_q),
    .product_carry (product_carry_q),
    .magnitude     (magnitude_i),
    .at_most       (i_within_q)
  );

  // Because T / 2 is odd, the products meet a scaled magnitude only at 32768 against 13573
  // (and at the origin, which is on the axis). The ties are decoded here to spare a second compare.
  assign q_on_i = (magnitude_i == TIE_LONG) & (magnitude_q == TIE_SHORT);
  assign i_on_q = (magnitude_q == TIE_LONG) & (magnitude_i == TIE_SHORT);

  // SECTOR
  logic                   odd_quadrant;
  logic                   below_first;
  logic                   below_diagonal;
  logic                   below_last;
  logic [1:0]             step;
  logic [PHASE_WIDTH-1:0] sector;

  // Quadrants 1 and 3 take u = |Q| and v = |I|, which swaps the operands and so the strictness.
  assign odd_quadrant = quadrant[0];
  assign below_first = odd_quadrant ? i_within_q : q_within_i;
  assign below_diagonal = odd_quadrant ? (magnitude_i <= magnitude_q) : (magnitude_q <= magnitude_i);
  assign below_last = odd_quadrant ? (!q_within_i | q_on_i) : (!i_within_q | i_on_q);

  always_comb begin
    if (below_first) begin
      step = 2'd0;
    end else if (below_diagonal) begin
      step = 2'd1;
    end else if (below_last) begin
      step = 2'd2;
    end else begin
      step = 2'd3;
    end
  end

  assign sector = on_axis ? '0 : {quadrant, step};

  // BIN
  logic                 full_scale;
  logic [BIN_WIDTH-1:0] bin;

  // A magnitude of 2^15 clamps to 32767, which is the top bin.
  assign full_scale = magnitude_i[SAMPLE_WIDTH-1] | magnitude_q[SAMPLE_WIDTH-1];

  always_comb begin
    if (full_scale) begin
      bin = '1;
    end else if (magnitude_q <= magnitude_i) begin
      bin = magnitude_i[SAMPLE_WIDTH-2 -: BIN_WIDTH];
    end else begin
      bin = magnitude_q[SAMPLE_WIDTH-2 -: BIN_WIDTH];
    end
  end

  // EDGE 3 REGISTER
  always_ff @(posedge clk_address) begin
    if (!reset_n) begin
      table_address <= '0;
    end else begin
      table_address <= {sector, bin};
    end
  end

endmodule
