// Port registers of one lane, with the zero forcing of a mute and the sample's DWA_OFF.
module dcg_feeder
  import dcg_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    scan_enable,
  input  logic                    mute,
  input  logic                    muted,
  input  logic                    dwa_off,
  input  logic [SAMPLE_WIDTH-1:0] port_i,
  input  logic [SAMPLE_WIDTH-1:0] port_q,
  output logic [SAMPLE_WIDTH-1:0] sample_i,
  output logic [SAMPLE_WIDTH-1:0] sample_q,
  output logic                    sample_live,
  output logic                    sample_run,
  output logic                    sample_dwa_off
);

  logic arriving_run;
  logic gated_clk;

  // CLOCK GATE
  assign arriving_run = !muted;

  dcg_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (arriving_run | sample_run | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // PORT REGISTERS
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_live <= 1'b0;
      sample_run <= 1'b0;
      sample_dwa_off <= 1'b0;
    end else begin
      sample_i <= mute ? '0 : port_i;
      sample_q <= mute ? '0 : port_q;
      sample_live <= !mute;
      sample_run <= arriving_run;
      sample_dwa_off <= dwa_off;
    end
  end

endmodule
