// Product of a sample magnitude with the tan 22.5 deg constant, in carry-save form.
module dcg_tan_product
  import dcg_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 30
) (
  input  logic [SAMPLE_WIDTH-2:0]  ones,       // sample XOR its sign
  input  logic                     negative,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int CONSTANT_WIDTH = SAMPLE_WIDTH - 1;

  function automatic int term_count();
    int count;
    count = 0;
    for (int position = 0; position < CONSTANT_WIDTH; position++) begin
      if (TAN_CONSTANT[position]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int term_shift(int term);
    int found;
    int shift;
    found = 0;
    shift = 0;
    for (int position = 0; position < CONSTANT_WIDTH; position++) begin
      if (TAN_CONSTANT[position]) begin
        if (found == term) begin
          shift = position;
        end
        found++;
      end
    end
    return shift;
  endfunction

  localparam int TERMS = term_count();

  logic [TERMS:0][PRODUCT_WIDTH-1:0] operands;

  // A negative sample's magnitude is ones + 1, so one more T is added in place of an increment.
  assign operands[0] = negative ? PRODUCT_WIDTH'(TAN_CONSTANT) : '0;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    assign operands[term + 1] = PRODUCT_WIDTH'(ones) << term_shift(term);
  end

  dcg_csa_tree #(
    .ROWS  (TERMS + 1),
    .WIDTH (PRODUCT_WIDTH)
  ) u_tree (
    .rows  (operands),
    .sum   (sum),
    .carry (carry)
  );

endmodule
