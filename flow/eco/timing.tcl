# TIMING OF THE ECO DATABASE
# Parasitics are extracted from the routed database and the flow SDC is read after them,
# as in the top's hold ECO. Setup is read at SS with scan_enable held at 0, hold at FF with
# it free. The worst paths through the new cells are listed beside the worst of the die.
# The new cells are the instances named in the file ECO_NEW_CELLS, one a line, as
# splice_route.py reads them. With ECO_NEW_CELLS unset or empty, the whole die is reported
# and no verdict is given.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_TIMING_SPEF)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_TIMING_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

proc worst_path {direction corner args} {
  set path [lindex [find_timing_paths -path_delay $direction -corner $corner -sort_by_slack {*}$args] 0]
  if {$path eq ""} { return [list 1e9 none] }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The list holds database names, in which brackets are escaped; the timer's names are not.
set new_cells {}
set new_registers {}
if {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS) ne ""} {
  set list_file [open $::env(ECO_NEW_CELLS)]
  set lines [split [read $list_file] "\n"]
  close $list_file
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco timing: FAIL, new cell $name is not in $::env(ECO_TIMING_DB)"
      exit 1
    }
    set cell [get_cells -quiet [list [string map {\\ ""} $name]]]
    if {[llength $cell] != 1} {
      puts "eco timing: FAIL, new cell $name not found by the timer"
      exit 1
    }
    lappend new_cells $cell
    if {[[$inst getMaster] isSequential]} { lappend new_registers $cell }
  }
}
puts "eco timing: [llength $new_cells] new cells, [llength $new_registers] of them registers"

# PATHS NEAR THE WORST
# With ECO_CRITICAL_OUT set, the endpoints whose setup paths at SS lie within
# ECO_CRITICAL_WINDOW ps of the die's worst are written with their slacks, and the nets
# of those paths in the database's names, so that the splice keeps new wires off them.
# With ECO_WATCH_ENDPOINTS set, the same endpoints are timed again and compared.
proc endpoint_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins -quiet $endpoint]] 0]
  if {$path eq ""} { set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_ports -quiet $endpoint]] 0] }
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

if {[info exists ::env(ECO_CRITICAL_OUT)] && $::env(ECO_CRITICAL_OUT) ne ""} {
  set_case_analysis 0 [get_ports scan_enable]
  lassign [worst_path max slow] worst worst_end
  set limit [expr {$worst + $::env(ECO_CRITICAL_WINDOW)}]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint -slack_max $limit]
  set endpoints [dict create]
  set critical_nets [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
      dict set endpoints $endpoint $slack
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach net [get_nets -quiet -of_objects $pin] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL"} { dict set critical_nets [$db_net getName] 1 }
      }
    }
  }
  set handle [open $::env(ECO_CRITICAL_OUT).endpoints w]
  dict for {endpoint slack} $endpoints { puts $handle [format "%s %.2f" $endpoint $slack] }
  close $handle
  set handle [open $::env(ECO_CRITICAL_OUT).nets w]
  foreach name [lsort [dict keys $critical_nets]] { puts $handle $name }
  close $handle
  puts [format "eco timing: %d paths to %d endpoints within %s ps of the worst (%.1f ps), over %d nets" \
    [llength $paths] [dict size $endpoints] $::env(ECO_CRITICAL_WINDOW) $worst [dict size $critical_nets]]
  unset_case_analysis [get_ports scan_enable]
}

set watch_failed 0
if {[info exists ::env(ECO_WATCH_ENDPOINTS)] && $::env(ECO_WATCH_ENDPOINTS) ne ""} {
  set_case_analysis 0 [get_ports scan_enable]
  set handle [open $::env(ECO_WATCH_ENDPOINTS)]
  set lines [split [read $handle] "\n"]
  close $handle
  set watched 0
  set largest_loss -1e9
  set worst_watched 1e9
  foreach line $lines {
    if {[string trim $line] eq ""} { continue }
    lassign $line endpoint before
    set after [endpoint_slack $endpoint]
    if {$after eq ""} {
      puts "eco timing: FAIL, watched endpoint $endpoint not found"
      exit 1
    }
    incr watched
    set loss [expr {$before - $after}]
    if {$loss > $largest_loss} { set largest_loss $loss; set largest_end $endpoint }
    if {$after < $worst_watched} { set worst_watched $after; set worst_watched_end $endpoint }
    if {abs($loss) >= 1.0} { puts [format "eco timing: watched %s %.1f ps, was %.1f ps" $endpoint $after $before] }
  }
  if {$watched == 0} {
    puts "eco timing: FAIL, no watched endpoint listed"
    exit 1
  }
  puts [format "eco timing: %d watched endpoints, worst %.1f ps at %s, largest loss %.1f ps at %s" \
    $watched $worst_watched $worst_watched_end $largest_loss $largest_end]
  if {$worst_watched < 0} { set watch_failed 1 }
  unset_case_analysis [get_ports scan_enable]
}

if {[llength $new_cells] == 0} {
  set_case_analysis 0 [get_ports scan_enable]
  lassign [worst_path max slow] setup setup_end
  report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -format end
  unset_case_analysis [get_ports scan_enable]
  lassign [worst_path min fast] hold hold_end
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -format end
  puts [format "eco timing: %s, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" \
    $::env(ECO_TIMING_LABEL) $setup $setup_end $hold $hold_end]
  exit
}

# WHOLE DIE
set_case_analysis 0 [get_ports scan_enable]
lassign [worst_path max slow] setup setup_end
report_tns -digits 1
unset_case_analysis [get_ports scan_enable]
lassign [worst_path min fast] hold hold_end
puts [format "eco timing: %s, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" \
  $::env(ECO_TIMING_LABEL) $setup $setup_end $hold $hold_end]
set die_setup $setup
set die_hold $hold

# PATHS THROUGH THE NEW CELLS
set new_pins [get_pins -of_objects $new_cells -filter "direction == output"]
set_case_analysis 0 [get_ports scan_enable]
lassign [worst_path max slow -through $new_pins] setup setup_end
unset_case_analysis [get_ports scan_enable]
lassign [worst_path min fast -through $new_pins] hold hold_end
puts [format "eco timing: %s, through new cells, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" \
  $::env(ECO_TIMING_LABEL) $setup $setup_end $hold $hold_end]
if {[llength $new_registers]} {
  set new_flop_pins [get_pins -of_objects $new_registers -filter "direction == input"]
  lassign [worst_path min fast -to $new_flop_pins] hold hold_end
  puts [format "eco timing: %s, into new registers, hold at FF %.1f ps at %s" $::env(ECO_TIMING_LABEL) $hold $hold_end]
}

# REPORTS
set_case_analysis 0 [get_ports scan_enable]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -format end
report_checks -path_delay max -corner slow -through $new_pins -digits 1 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_enable]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -format end
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 5 -digits 1 -format end
report_check_types -max_slew -max_capacitance -violators

# GATE
# The change stands only on a database that meets setup and hold here; a metal-only
# change swaps no threshold to mend a miss.
if {$die_setup < 0 || $die_hold < 0 || $watch_failed} {
  puts "eco timing: FAIL, the database misses setup or hold"
  exit 1
}
puts "eco timing: pass"
