# CLOCK TREE AND SLACK BY CORNER
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(REPORT_SPEF) }
} else {
  estimate_parasitics -placement
}

set summary [open $report_dir/clock_tree.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s: mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
  foreach direction {max min} {
    set path_end [lindex [find_timing_paths -path_delay $direction -corner $corner -sort_by_slack] 0]
    puts $summary [format "%s: worst %s slack %.1f ps at %s" $corner $direction \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $summary

foreach corner {slow fast} {
  report_clock_latency -clocks clk_core -scenes $corner -digits 1 > $report_dir/latency_$corner.txt
  report_clock_skew -scenes $corner -digits 1 >> $report_dir/latency_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
