// One level of the unary rotator, moving bit i to (i + SHIFT) mod 127 when selected.
module dcg_rotate_level
  import dcg_pkg::*;
#(
  parameter int SHIFT = 1
) (
  input  logic [UNARY_CELLS-1:0] bits_in,
  input  logic                   select,
  output logic [UNARY_CELLS-1:0] bits_out
);

  logic [UNARY_CELLS-1:0] rotated;

  assign rotated = {bits_in[UNARY_CELLS-1-SHIFT:0], bits_in[UNARY_CELLS-1:UNARY_CELLS-SHIFT]};
  assign bits_out = select ? rotated : bits_in;

endmodule
