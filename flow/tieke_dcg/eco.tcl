# ELECTRICAL, HOLD AND SETUP ECO ON THE ROUTED TOP
# Timing is read on parasitics extracted from the routed database, each corner loaded
# from the same SPEF, and the cells that the repair adds are placed, routed and extracted
# again. The flow SDC leaves scan_enable free, so the scan paths are repaired too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The base aims at 10 ps of setup and hold in sign-off and in flat timing. Flat timing
# counts the I/Q input budgets from the mean arrival over the tiles' registers too, and
# read their hold 3.4 ps below this stage's figure on the 1.1 and 1.2 tops (the worst
# flat hold paths), so hold is repaired to 16 ps. The worst setup path of 1.2
# (u_csr_regs.table_addr to u_table_engine.fetched_word, +8.8 ps in 1.1) is repaired to 14 ps.
set eco_hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 16}]
set eco_setup_margin_ps 14

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# The port budgets count from the register nearest the mean clock arrival, so the SDC is
# read after the parasitics, as sign-off reads it. Read before them, as up to runs/007, it
# took a register 27 ps after the mean at FF, and the stage passed hold on the I/Q inputs
# that sign-off failed by 7.7 ps.
extract_corners $::env(RESULTS_DIR)/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "eco: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# A path end lives only until the next search, so each is read at once.
proc worst_path {direction corner} {
  set path [lindex [find_timing_paths -path_delay $direction -corner $corner -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Setup is read and repaired with scan_enable held at 0, as in func, and hold with it
# free, as in the flow's other stages.
proc report_stage {label} {
  set_case_analysis 0 [get_ports scan_enable]
  lassign [worst_path max slow] setup setup_end
  report_tns -digits 1
  unset_case_analysis [get_ports scan_enable]
  lassign [worst_path min fast] hold hold_end
  puts [format "eco: %s, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" $label \
    $setup $setup_end $hold $hold_end]
  report_check_types -max_slew -max_capacitance -violators
}

# TIMING BEFORE
report_stage before
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -format end

# REPAIR
set block [ord::get_db_block]
remove_fillers
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -verbose
# A hold cell put in front of a far scan input can drive the long wire itself: in runs/024
# hold6609 drove 370 ps of slew into u_dwa.u_slot_a.lane_start[55]/SI against 320 ps. The
# nets are repaired once more after hold, and hold again after that.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_enable]

# Hold misses that the repair left get a buffer of their own in front of the pin
set index 0
set pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100] {
  lappend pins [get_property $path endpoint]
}
foreach pin $pins {
  set name [get_full_name $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
  puts "eco: hold buffer $index in front of $name"
  incr index
}

# A clean database goes through unchanged, since the router reworks the whole die even
# for a few new cells (about as long as the first detailed route).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
if {[llength $changed] == 0} {
  global_route -end_incremental
  write_db $::env(ECO_OUTPUT)
  puts "eco: nothing to repair, database written unchanged"
  exit
}

# PLACEMENT OF THE CHANGED CELLS
# Every other cell is locked, so the legalizer moves only what the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set touched 0
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: wires of $touched more nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# The router reads the old wires of every net as its own and then reworks the whole die:
# with only the 134 changed nets guided, the first pass still showed 200,582 violations.
# Every signal wire is therefore removed and the whole die is routed again from the
# guides, which takes as long as the first detailed route. The hold margin above allows
# for the few ps that a new route moves.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: wires of $rerouted more nets removed, every signal net is routed again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
write_db $::env(ECO_OUTPUT)

# TIMING AFTER
extract_corners $::env(RESULTS_DIR)/eco_after.spef
report_stage after
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -format end
set_case_analysis 0 [get_ports scan_enable]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 -format end
unset_case_analysis [get_ports scan_enable]
