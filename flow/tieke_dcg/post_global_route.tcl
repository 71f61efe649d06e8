# REPAIR AFTER GLOBAL ROUTE
# The stock repair is skipped (SKIP_INCREMENTAL_REPAIR), because it runs with the mode's
# case analysis in place, and repair_design then passes by the scan_enable and scan_mode
# nets. Slew and capacitance are repaired here with both free, setup with scan_enable
# held at 0, as after the tree, and hold with it free.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -global_routing
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# TIMING
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_enable]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# ANTENNAS
# The stock antenna repair ran before this hook, so it is repeated on the repaired nets.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log

# SLACK AFTER REPAIR
# The stock metrics were written before this hook, so route_gate.py reads these lines.
# Setup is read with scan_enable held at 0, as in func, and hold with it free.
estimate_parasitics -global_routing
puts "route gate figures after repair"
set_case_analysis 0 [get_ports scan_enable]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports scan_enable]
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
