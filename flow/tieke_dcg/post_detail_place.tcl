source $::env(FLOW_COMMON)/spares.tcl
spare_fix

# ELECTRICAL REPAIR
# scan_mode is under case analysis in every mode, so buffer_ports and repair_design pass
# it by, and one inverter drives all eight SRAM enables across the die (1.2 ns of slew).
# The case is lifted while the nets are repaired.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# SETUP REPAIR
# The DWA prefix sums and the core reset from the north band come out of placement up to
# 50 ps short, so setup is repaired here, with 20 ps of margin for the tree and the
# routes, and the moved cells are legalized again. Hold waits for the clock tree.
# The flow SDC times scan_enable against the core period, where its 440 um fanout to
# every register misses by about 600 ps and would take every repair pass. It is held at
# 0 during the repair, as in func, because it only has to settle within a shift cycle.
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp
unset_case_analysis [get_ports scan_enable]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# SUPPLIES
global_connect
