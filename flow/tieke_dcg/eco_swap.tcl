# SETUP BY THRESHOLD SWAP ON THE ROUTED TOP
# Routing the whole die again in the ECO moves setup by a few ps. What is left is repaired
# by swapping cells to a faster threshold of the same footprint, which keeps every wire,
# so the database needs no new route. Any other change stops the stage. The repair runs
# with the global router's callbacks, which drop the wires of every net on a swapped cell,
# so this session only writes the list of swaps, and eco_swap_apply.tcl makes them on the
# database in a session of plain database calls.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUTPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# After each ECO round the swap runs where setup is below 0 and aims at 4 ps. Once the
# round is chosen, a last swap runs where setup is below the base's aim of 10 ps and aims
# at 12 ps (top.mk, top-eco-aim), since a swap moves no wire and so loses nothing to a
# reroute.
set swap_setup_margin_ps [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 4}]
set swap_below_ps [expr {[info exists ::env(ECO_SWAP_BELOW)] ? $::env(ECO_SWAP_BELOW) : 0}]
puts "eco swap: swaps where setup is below $swap_below_ps ps, to a margin of $swap_setup_margin_ps ps"

# Parasitics first, so that the SDC's port budgets count from the register that sign-off takes.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_swap.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/eco_swap.spef }
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

proc worst {direction corner} {
  set path [lindex [find_timing_paths -path_delay $direction -corner $corner -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc report_swap {label} {
  set_case_analysis 0 [get_ports scan_enable]
  lassign [worst max slow] setup setup_end
  unset_case_analysis [get_ports scan_enable]
  lassign [worst min fast] hold hold_end
  puts [format "eco swap: %s, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" $label \
    $setup $setup_end $hold $hold_end]
  set ::swap_hold $hold
  return $setup
}

# SWAP
set block [ord::get_db_block]
set swaps [open $::env(ECO_SWAPS) w]
set setup_before [report_swap before]
set hold_before $::swap_hold
if {$setup_before >= $swap_below_ps} {
  close $swaps
  puts "eco swap: setup met, no swap"
  exit
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set cells [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}
# The global router's callbacks need its incremental state to take a cell swap, and the
# state is dropped again without rerouting, since no wire changes.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $swap_setup_margin_ps -match_cell_footprint -skip_pin_swap -sequence vt_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_enable]

# Every change must be a swap in place
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} { error "eco swap: new cell $name" }
  set master [$inst getMaster]
  lassign [dict get $cells $name] old_master width height
  if {$old_master eq [$master getName]} continue
  if {$width != [$master getWidth] || $height != [$master getHeight] ||
      [regsub {_ASAP7_75t_(SL|L|R)$} $old_master {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {}]} {
    error "eco swap: $name went from $old_master to [$master getName]"
  }
  puts "eco swap: $name $old_master to [$master getName]"
  puts $swaps [list $name $old_master [$master getName]]
  incr swapped
}
if {[dict size $cells] != [llength [$block getInsts]]} { error "eco swap: cells were removed" }
close $swaps
puts "eco swap: $swapped cells to swap"
report_swap after
# A faster cell also shortens the paths through it, so the swaps may not cost hold.
if {$::swap_hold < min(0.0, $hold_before)} {
  error [format "eco swap: the swaps take hold at FF from %.1f to %.1f ps" $hold_before $::swap_hold]
}
