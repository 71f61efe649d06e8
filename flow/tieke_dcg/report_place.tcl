# PLACED TOP AT SS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# SUMMARY
set summary [open $report_dir/summary.txt w]
# The sta commands give seconds.
puts $summary [format "setup wns: %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup tns: %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold wns, ideal clocks: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts $summary "setup failing endpoints: [llength $failing]"
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary [format "standard cells: %d, %.1f um2" $cells $cell_area]
close $summary

# WORST ENDPOINTS
set worst [open $report_dir/worst_paths.txt w]
puts $worst [format "%-8s %-60s %s" slack startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%-8.1f %-60s %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst

report_checks -path_delay max -group_path_count 6 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
puts "report: [exec cat $report_dir/summary.txt]"
