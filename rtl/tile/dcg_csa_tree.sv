// Carry-save reduction of a set of rows to a sum row and a carry row.
module dcg_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS <= 2) begin : g_done
    assign sum = rows[0];
    assign carry = rows[ROWS-1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // FULL ADDERS, THREE ROWS AT A TIME
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*group];
      assign b = rows[3*group + 1];
      assign c = rows[3*group + 2];

      assign next_rows[2*group] = a ^ b ^ c;
      assign next_rows[2*group + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // LEFTOVER ROWS
    for (genvar row = 3*GROUPS; row < ROWS; row++) begin : g_pass
      assign next_rows[row - GROUPS] = rows[row];
    end

    dcg_csa_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
