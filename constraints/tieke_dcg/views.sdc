# CLOCKS
create_clock -name clk_core -period 833.3 [get_ports clk_core]
create_clock -name clk_csr -period 4000 [get_ports clk_csr]

# Timing views carry no driving cell, derate or port budget, as for the tile. scan_enable
# and scan_mode are left free, so the views keep both the functional and the shift arcs.
