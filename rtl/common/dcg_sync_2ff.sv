// Two-stage synchronizer for one level signal from another clock domain.
module dcg_sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // Plain flops without reset or clock gate, so nothing but the foreign level reaches
  // the first stage. The level is held low while the other side is in reset, which
  // clears both stages long before either side leaves reset.
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
