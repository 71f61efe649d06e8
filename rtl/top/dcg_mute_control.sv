// CTRL.MUTE, CTRL.DWA_OFF and the flush counter behind STATUS.MUTED.
module dcg_mute_control (
  input  logic clk_core,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic write_strobe,   // accepted write to CTRL
  input  logic write_mute,
  input  logic write_dwa_off,
  output logic mute,
  output logic dwa_off,
  output logic muted
);

  localparam int FLUSH_CYCLES = 16;

  logic       flushing;
  logic [3:0] flush_count;
  logic       gated_clk;

  assign flushing = mute & !muted;

  // CLOCK GATE
  dcg_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (write_strobe | flushing | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // MUTE AND FLUSH
  // The count is cleared on the write that starts a flush, because the gate stays
  // closed between flushes and a cleared mute can leave a partial count behind.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      mute <= 1'b1;
      dwa_off <= 1'b0;
      muted <= 1'b1;
      flush_count <= '0;
    end else begin
      if (write_strobe) begin
        mute <= write_mute;
        dwa_off <= write_dwa_off;
      end

      if (write_strobe && !write_mute) begin
        muted <= 1'b0;
      end else if (flushing && flush_count == 4'(FLUSH_CYCLES - 1)) begin
        muted <= 1'b1;
      end

      flush_count <= flushing ? flush_count + 4'd1 : 4'd0;
    end
  end

endmodule
