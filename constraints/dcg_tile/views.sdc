# CLOCK
create_clock -name clk_core -period 833.3 [get_ports clk_core]

# Timing views carry no driving cell, derate or port budget. write_timing_model would
# count a driving cell into every arc, and the top applies its own derates and budgets.
# scan_enable is left free, so the views keep both the functional and the shift arcs.
