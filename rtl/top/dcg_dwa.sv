// DWA pointer logic for both slots, with the run flags that gate its stages.
module dcg_dwa
  import dcg_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                reset_n,
  input  logic                                scan_enable,
  input  logic                                feeder_run,   // run flag of the edge-0 sample
  input  logic                                feeder_dwa_off,   // DWA_OFF of the edge-0 sample
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]   count_a,
  input  logic [LANES-1:0][COUNT_WIDTH-1:0]   count_b,
  output logic [LANES-1:0][COUNT_WIDTH-1:0]   start_a,
  output logic [LANES-1:0][COUNT_WIDTH-1:0]   start_b
);

  localparam int LAST_EDGE = 12;

  logic [LAST_EDGE:1]   run_held;      // bit k holds the run flag of the sample after edge k
  logic [LAST_EDGE-1:1] dwa_off_held;  // bit k holds DWA_OFF of the sample after edge k
  logic                 run_clk;

  // RUN AND DWA_OFF FLAGS
  dcg_clock_gate u_run_gate (
    .clk         (clk_core),
    .enable      (feeder_run | (|run_held) | !reset_n),
    .test_enable (scan_enable),
    .gated_clk   (run_clk)
  );

  // The edge-0 DWA_OFF flag is taken from the feeder, because after a flush this gate
  // opens one cycle after the feeder's and would miss the first live group.
  always_ff @(posedge run_clk) begin
    if (!reset_n) begin
      run_held <= '0;
      dwa_off_held <= '0;
    end else begin
      run_held <= {run_held[LAST_EDGE-1:1], feeder_run};
      dwa_off_held <= {dwa_off_held[LAST_EDGE-2:1], feeder_dwa_off};
    end
  end

  // SLOTS
  // The start registers are forced by bit 11, the flag of the group that they load.
  dcg_dwa_slot u_slot_a (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .count_enable   (run_held[9] | run_held[10]),
    .prefix_enable  (run_held[10] | run_held[11]),
    .pointer_enable (run_held[11] | run_held[12]),
    .bypass         (dwa_off_held[11]),
    .lane_count     (count_a),
    .lane_start     (start_a)
  );

  dcg_dwa_slot u_slot_b (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .count_enable   (run_held[9] | run_held[10]),
    .prefix_enable  (run_held[10] | run_held[11]),
    .pointer_enable (run_held[11] | run_held[12]),
    .bypass         (dwa_off_held[11]),
    .lane_count     (count_b),
    .lane_start     (start_b)
  );

endmodule
