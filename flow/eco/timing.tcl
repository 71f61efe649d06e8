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
if {$die_setup < 0 || $die_hold < 0} {
  puts "eco timing: FAIL, the database misses setup or hold"
  exit 1
}
puts "eco timing: pass"
