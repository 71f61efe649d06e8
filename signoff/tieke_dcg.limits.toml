kind = "block"
kit = "asap7"
cells = 12500

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "cell_*"
modes = ["func"]
output_ns = [0.0, 0.311]
against = "mean"

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "mean"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_samples_per_cycle"
min = 8

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 59500

[[goal]]
figure = "power_mw"
max = 143.2
