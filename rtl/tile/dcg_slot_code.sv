// Unary and binary cells of one vector slot, rotated to the slot's start pointer.
module dcg_slot_code
  import dcg_pkg::*;
(
  input  logic                   clk_decode,    // edge 13
  input  logic                   clk_rotate,    // edge 14
  input  logic                   clk_output,    // edge 15
  input  logic                   reset_n,
  input  logic [VALUE_WIDTH-1:0] value,
  input  logic [COUNT_WIDTH-1:0] start,
  output logic [UNARY_CELLS-1:0] unary,
  output logic [LSB_WIDTH-1:0]   binary
);

  localparam int FIRST_LEVELS = 4;

  // THERMOMETER DECODE
  logic [UNARY_CELLS-1:0] lines_next;

  dcg_thermometer u_thermometer (
    .count (value[VALUE_WIDTH-1:LSB_WIDTH]),
    .lines (lines_next)
  );

  // EDGE 13 REGISTERS
  logic [UNARY_CELLS-1:0] lines;
  logic [COUNT_WIDTH-1:0] pointer;
  logic [LSB_WIDTH-1:0]   binary_13;

  always_ff @(posedge clk_decode) begin
    if (!reset_n) begin
      lines <= '0;
      pointer <= '0;
      binary_13 <= '0;
    end else begin
      lines <= lines_next;
      pointer <= start;
      binary_13 <= value[LSB_WIDTH-1:0];
    end
  end

  // ROTATOR LEVELS 1 TO 4
  logic [UNARY_CELLS-1:0] first_levels [FIRST_LEVELS+1];

  assign first_levels[0] = lines;

  for (genvar level = 0; level < FIRST_LEVELS; level++) begin : g_first
    dcg_rotate_level #(
      .SHIFT (1 << level)
    ) u_level (
      .bits_in  (first_levels[level]),
      .select   (pointer[level]),
      .bits_out (first_levels[level + 1])
    );
  end

  // EDGE 14 REGISTERS
  logic [UNARY_CELLS-1:0]              rotated;
  logic [COUNT_WIDTH-1:FIRST_LEVELS]   pointer_high;
  logic [LSB_WIDTH-1:0]                binary_14;

  always_ff @(posedge clk_rotate) begin
    if (!reset_n) begin
      rotated <= '0;
      pointer_high <= '0;
      binary_14 <= '0;
    end else begin
      rotated <= first_levels[FIRST_LEVELS];
      pointer_high <= pointer[COUNT_WIDTH-1:FIRST_LEVELS];
      binary_14 <= binary_13;
    end
  end

  // ROTATOR LEVELS 5 TO 7
  logic [UNARY_CELLS-1:0] last_levels [COUNT_WIDTH-FIRST_LEVELS+1];

  assign last_levels[0] = rotated;

  for (genvar level = FIRST_LEVELS; level < COUNT_WIDTH; level++) begin : g_last
    dcg_rotate_level #(
      .SHIFT (1 << level)
    ) u_level (
      .bits_in  (last_levels[level - FIRST_LEVELS]),
      .select   (pointer_high[level]),
      .bits_out (last_levels[level - FIRST_LEVELS + 1])
    );
  end

  // EDGE 15 REGISTERS
  always_ff @(posedge clk_output) begin
    if (!reset_n) begin
      unary <= '0;
      binary <= '0;
    end else begin
      unary <= last_levels[COUNT_WIDTH-FIRST_LEVELS];
      binary <= binary_14;
    end
  end

endmodule
