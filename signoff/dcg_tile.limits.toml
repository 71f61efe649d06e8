kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 3970

[[goal]]
figure = "power_mw"
max = 13.0
