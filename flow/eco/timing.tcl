# TIMING OF THE ECO DATABASE
# Parasitics are extracted from the routed database and the flow SDC is read after them,
# as in the 1.1 ECO. Setup is read at SS with scan_enable held at 0, hold at FF with it
# free. The worst paths through the new cells are listed beside the worst of the die.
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

set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^eco_|dwa_off} $name]} { lappend new_cells $name }
}
puts "eco timing: [llength $new_cells] new cells"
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
set new_pins [get_pins -of_objects [get_cells $new_cells] -filter "direction == output"]
set_case_analysis 0 [get_ports scan_enable]
lassign [worst_path max slow -through $new_pins] setup setup_end
unset_case_analysis [get_ports scan_enable]
lassign [worst_path min fast -through $new_pins] hold hold_end
puts [format "eco timing: %s, through new cells, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" \
  $::env(ECO_TIMING_LABEL) $setup $setup_end $hold $hold_end]
set new_flop_pins [get_pins -of_objects [get_cells {u_mute_control.dwa_off* u_feeder_3.sample_dwa_off* u_dwa.dwa_off_held*}] \
  -filter "direction == input"]
lassign [worst_path min fast -to $new_flop_pins] hold hold_end
puts [format "eco timing: %s, into new registers, hold at FF %.1f ps at %s" $::env(ECO_TIMING_LABEL) $hold $hold_end]

# REPORTS
set_case_analysis 0 [get_ports scan_enable]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -format end
report_checks -path_delay max -corner slow -through $new_pins -digits 1 -fields {slew cap fanout}
unset_case_analysis [get_ports scan_enable]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -format end
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 5 -digits 1 -format end
report_check_types -max_slew -max_capacitance -violators

# GATE
# The finishing stage runs only on a database that meets setup and hold here, after the
# repair stage's threshold swaps (repair.tcl).
if {$die_setup < 0 || $die_hold < 0} {
  puts "eco timing: FAIL, the database misses setup or hold"
  exit 1
}
puts "eco timing: pass"
