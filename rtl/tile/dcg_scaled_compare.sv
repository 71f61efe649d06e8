// Test of magnitude x 2^16 against a product held in carry-save form.
module dcg_scaled_compare
  import dcg_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 30
) (
  input  logic [PRODUCT_WIDTH-1:0] product_sum,
  input  logic [PRODUCT_WIDTH-1:0] product_carry,
  input  logic [SAMPLE_WIDTH-1:0]  magnitude,
  output logic                     at_most        // magnitude x 2^16 <= product
);

  localparam int WIDTH = 2*SAMPLE_WIDTH + 1;

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] difference;   // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign first = WIDTH'(product_sum);
  assign second = WIDTH'(product_carry);
  assign third = ~WIDTH'({magnitude, {SAMPLE_WIDTH{1'b0}}});

  // The free carry LSB takes the +1 that completes the negation.
  assign sum = first ^ second ^ third;
  assign carry = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b1};
  assign difference = sum + carry;

  assign at_most = !difference[WIDTH-1];

endmodule
