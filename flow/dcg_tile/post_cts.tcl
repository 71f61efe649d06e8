# Port budgets count from the mean register clock arrival, which exists only once the
# tree is built, so the SDC is read again here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# TREE AND SLACK AFTER REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
