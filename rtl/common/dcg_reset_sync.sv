// Reset synchronizer that turns a raw low-active reset into a synchronous one.
module dcg_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic sync_reset_n
);

  logic first_stage;

  // Assertion also waits for the clock. The library has no scan flip-flop with an
  // asynchronous reset, so the clock must run while the reset is held.
  always_ff @(posedge clk) begin
    first_stage <= raw_reset_n;
    sync_reset_n <= first_stage;
  end

endmodule
