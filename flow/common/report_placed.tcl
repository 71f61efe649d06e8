# PLACED TIMING AND AREA AT SS
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Logic depth counts every cell output after the launching register, buffers included.
proc logic_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {[string first / [get_full_name [get_property $path_end startpoint]]] >= 0} {
    incr depth -1
  }
  return $depth
}

set worst [open $report_dir/worst_paths.txt w]
puts $worst [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] [logic_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst

set failing [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set total_negative 0.0
foreach path_end $failing {
  set total_negative [expr {$total_negative + [get_property $path_end slack]}]
}
# Path ends live only until the next search, so their slack is read at once.
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}

set summary [open $report_dir/summary.txt w]
puts $summary [format "setup worst slack at slow: %.1f ps" $worst_setup]
puts $summary [format "setup total negative slack at slow: %.1f ps over %d endpoints" $total_negative [llength $failing]]
puts $summary [format "hold worst slack at fast, ideal clocks: %.1f ps" $worst_hold]
puts $summary [format "cells: %d, area %.1f um2 in %.1f um2 of core, %.1f%%" $cells $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
