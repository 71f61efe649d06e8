// Start pointers and running pointer of one DWA slot, edges 10 to 12.
module dcg_dwa_slot
  import dcg_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                reset_n,
  input  logic                                scan_enable,
  input  logic                                count_enable,    // edge 10
  input  logic                                prefix_enable,   // edge 11
  input  logic                                pointer_enable,  // edge 12
  input  logic                                bypass,          // DWA_OFF of the group at edge 11
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]   lane_count,
  output logic [LANES-1:0][COUNT_WIDTH-1:0]   lane_start
);

  typedef logic [COUNT_WIDTH-1:0] residue_t;

  // One's-complement 4:2 compressor. A carry out of bit 6 is worth 128, which is 1
  // modulo 127, so both carry rows wrap around to bit 0 instead of leaving the word.
  // The inner carry depends only on x, y and z, so the wrap closes no loop.
  function automatic logic [2*COUNT_WIDTH-1:0] compress(residue_t x, residue_t y, residue_t z, residue_t w);
    residue_t parity;
    residue_t inner_out;
    residue_t inner_in;
    residue_t sum_row;
    residue_t carry_row;
    parity = x ^ y ^ z ^ w;
    inner_out = (x & y) | (x & z) | (y & z);
    inner_in = {inner_out[COUNT_WIDTH-2:0], inner_out[COUNT_WIDTH-1]};
    sum_row = parity ^ inner_in;
    carry_row = (parity & inner_in) | (~parity & w);
    return {carry_row[COUNT_WIDTH-2:0], carry_row[COUNT_WIDTH-1], sum_row};
  endfunction

  // End-around add as a circular parallel-prefix adder. After three levels each bit
  // holds the generate of the eight bits ending at it, which wraps once round the word,
  // so the carry into bit i is the group generate of bit i-1. The result can be 127,
  // the second code of zero.
  function automatic residue_t add_end_around(residue_t x, residue_t y);
    residue_t propagate;
    residue_t generate_span;
    residue_t propagate_span;
    residue_t generate_next;
    residue_t propagate_next;
    propagate = x ^ y;
    generate_span = x & y;
    propagate_span = propagate;
    for (int shift = 1; shift < COUNT_WIDTH; shift = 2 * shift) begin
      for (int bit_index = 0; bit_index < COUNT_WIDTH; bit_index++) begin
        generate_next[bit_index] = generate_span[bit_index]
                                 | (propagate_span[bit_index] & generate_span[(bit_index + COUNT_WIDTH - shift) % COUNT_WIDTH]);
        propagate_next[bit_index] = propagate_span[bit_index] & propagate_span[(bit_index + COUNT_WIDTH - shift) % COUNT_WIDTH];
      end
      generate_span = generate_next;
      propagate_span = propagate_next;
    end
    return propagate ^ {generate_span[COUNT_WIDTH-2:0], generate_span[COUNT_WIDTH-1]};
  endfunction

  // Four operands: one compressor level, then the end-around add. Like add_end_around
  // it can return 127, the second code of zero.
  function automatic residue_t add4_end_around(residue_t x, residue_t y, residue_t z, residue_t w);
    logic [2*COUNT_WIDTH-1:0] pair;
    pair = compress(x, y, z, w);
    return add_end_around(pair[COUNT_WIDTH-1:0], pair[2*COUNT_WIDTH-1:COUNT_WIDTH]);
  endfunction

  // Eight operands in two compressor levels, left in carry-save form.
  function automatic logic [2*COUNT_WIDTH-1:0] reduce_mod127(logic [LANES-1:0][COUNT_WIDTH-1:0] operand);
    logic [2*COUNT_WIDTH-1:0] low_pair;
    logic [2*COUNT_WIDTH-1:0] high_pair;
    low_pair = compress(operand[0], operand[1], operand[2], operand[3]);
    high_pair = compress(operand[4], operand[5], operand[6], operand[7]);
    return compress(low_pair[COUNT_WIDTH-1:0], low_pair[2*COUNT_WIDTH-1:COUNT_WIDTH],
                    high_pair[COUNT_WIDTH-1:0], high_pair[2*COUNT_WIDTH-1:COUNT_WIDTH]);
  endfunction

  logic [LANES-1:0][COUNT_WIDTH-1:0] count_held;     // edge 10
  logic [LANES-1:0][COUNT_WIDTH-1:0] masked_count;
  logic [LANES-1:0][COUNT_WIDTH-1:0] prefix_sum_next;
  logic [LANES-1:0][COUNT_WIDTH-1:0] prefix_carry_next;
  logic [LANES-1:0][COUNT_WIDTH-1:0] prefix_sum;     // edge 11, lane k: n_0 + .. + n_k as sum
  logic [LANES-1:0][COUNT_WIDTH-1:0] prefix_carry;   // and carry row
  residue_t                          group_total;    // edge 12, total of the group loaded last
  residue_t                          running_pointer; // edge 12, totals of every earlier group

  logic count_clk;
  logic prefix_clk;
  logic pointer_clk;

  // CLOCK GATES
  dcg_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (count_enable | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  dcg_clock_gate u_prefix_gate (
    .clk         (clk_core),
    .enable      (prefix_enable | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (prefix_clk)
  );

  dcg_clock_gate u_pointer_gate (
    .clk         (clk_core),
    .enable      (pointer_enable | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (pointer_clk)
  );

  // EDGE 10, COUNTS AFTER THE WIRE
  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      count_held <= '0;
    end else begin
      count_held <= lane_count;
    end
  end

  // EDGE 11, PREFIX SUMS IN CARRY-SAVE FORM
  // Each prefix has its own tree with the later lanes tied to zero, which synthesis
  // folds away. The end-around adds wait for edge 12, so this stage holds only the
  // two compressor levels.
  always_comb begin
    for (int last = 0; last < LANES; last++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        masked_count[lane] = (lane <= last) ? count_held[lane] : '0;
      end
      {prefix_carry_next[last], prefix_sum_next[last]} = reduce_mod127(masked_count);
    end
  end

  always_ff @(posedge prefix_clk) begin
    if (!reset_n) begin
      prefix_sum <= '0;
      prefix_carry <= '0;
    end else begin
      prefix_sum <= prefix_sum_next;
      prefix_carry <= prefix_carry_next;
    end
  end

  // EDGE 12, POINTER LOOP
  // The running pointer lags one group: it holds the totals of every group before the
  // one loaded last, whose total waits in group_total. The loop therefore stays a
  // two-operand add of resolved values, and each start pointer takes group_total as an
  // extra operand in its own feed-forward add. A bypassed group loads zero start
  // pointers but still advances both registers, so rotation resumes from where it
  // would have been.
  // No sum here is folded from 127 to 0. The running pointer only feeds end-around
  // adds, which take 127 as zero, and the tile's rotator turns its 127-bit ring by
  // 1 + 2 + .. + 64 = 127 places for a start pointer of 127, which is no turn at all.
  // The fold would only lengthen this stage and the loop.
  always_ff @(posedge pointer_clk) begin
    if (!reset_n) begin
      lane_start <= '0;
      group_total <= '0;
      running_pointer <= '0;
    end else begin
      lane_start[0] <= bypass ? '0 : add_end_around(running_pointer, group_total);
      for (int lane = 1; lane < LANES; lane++) begin
        lane_start[lane] <= bypass ? '0 : add4_end_around(running_pointer, group_total,
                                                           prefix_sum[lane-1], prefix_carry[lane-1]);
      end
      group_total <= add_end_around(prefix_sum[LANES-1], prefix_carry[LANES-1]);
      running_pointer <= add_end_around(running_pointer, group_total);
    end
  end

endmodule
