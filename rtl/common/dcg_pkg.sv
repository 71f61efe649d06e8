// Shared sizes and constants of the code generator.
package dcg_pkg;

  // SIZING
  localparam int COEF_WIDTH = 16;   // upper bits of each coefficient field in use, 13 to 16
  localparam int LANES = 8;

  // LANE FUNCTION
  localparam int SAMPLE_WIDTH = 16;
  localparam int TAN_CONSTANT = 27146;   // round(tan 22.5 deg x 2^16)
  localparam int PRODUCT_SHIFT = 16;
  localparam int VALUE_WIDTH = 12;
  localparam int UNARY_CELLS = 127;
  localparam int COUNT_WIDTH = 7;
  localparam int LSB_WIDTH = 5;
  localparam int PHASE_WIDTH = 4;
  localparam int CODE_WIDTH = 272;
  localparam int LATENCY = 15;

  // TABLE
  localparam int TABLE_ADDR_WIDTH = 8;
  localparam int TABLE_WORD_WIDTH = 64;

endpackage
