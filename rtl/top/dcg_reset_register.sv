// Reset distribution register with a clock gate of its own.
module dcg_reset_register (
  input  logic clk_core,
  input  logic scan_enable,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic gated_clk;

  // The gate is open while either side is in reset, so the register follows the reset
  // both ways and is clocked at no other time.
  dcg_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (!reset_in_n | !reset_out_n),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
