// Thermometer decode of a unary count, line i lit when i < count.
module dcg_thermometer
  import dcg_pkg::*;
(
  input  logic [COUNT_WIDTH-1:0] count,
  output logic [UNARY_CELLS-1:0] lines
);

  localparam int LOW_WIDTH = 4;
  localparam int HIGH_WIDTH = COUNT_WIDTH - LOW_WIDTH;
  localparam int GROUPS = 1 << HIGH_WIDTH;
  localparam int GROUP_SIZE = 1 << LOW_WIDTH;

  logic [HIGH_WIDTH-1:0] count_high;
  logic [LOW_WIDTH-1:0]  count_low;
  logic [GROUPS-1:0]     group_full;
  logic [GROUPS-1:0]     group_partial;
  logic [GROUP_SIZE-1:0] partial_lines;

  assign count_high = count[COUNT_WIDTH-1:LOW_WIDTH];
  assign count_low = count[LOW_WIDTH-1:0];

  // GROUP AND LINE DECODE
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_full[group] = (count_high > HIGH_WIDTH'(group));
      group_partial[group] = (count_high == HIGH_WIDTH'(group));
    end
    for (int line = 0; line < GROUP_SIZE; line++) begin
      partial_lines[line] = (count_low > LOW_WIDTH'(line));
    end
  end

  // LINES
  always_comb begin
    for (int line = 0; line < UNARY_CELLS; line++) begin
      lines[line] = group_full[line / GROUP_SIZE] | (group_partial[line / GROUP_SIZE] & partial_lines[line % GROUP_SIZE]);
    end
  end

endmodule
