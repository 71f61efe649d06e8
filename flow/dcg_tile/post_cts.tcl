# Port budgets count from the register nearest the mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here before timing repair, after the
# wires are estimated, as sign-off reads it after its parasitics.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# Hold is padded with the kit's delay cells (HB*xp67), which the platform's dont-use list
# bars. They give 13 to 35 ps at FF for 0.06 to 0.08 fJ a transition, against about 14 ps
# and 0.17 fJ for BUFx2, so each pad costs a third to a half of a buffer's power.
# Where a delay cell would break setup, the second pass pads with a buffer.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# TREE AND SLACK AFTER REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
