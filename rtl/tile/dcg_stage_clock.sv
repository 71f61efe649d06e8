// Clock gate and run flag of one pipeline stage.
module dcg_stage_clock (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic run_in,        // run flag of the arriving sample
  output logic gated_clk,
  output logic run            // run flag of the held sample
);

  logic enable;

  assign enable = run_in | run | !reset_n;

  dcg_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else begin
      run <= run_in;
    end
  end

endmodule
