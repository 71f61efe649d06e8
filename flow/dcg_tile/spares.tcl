source $::env(FLOW_COMMON)/spares.tcl

# SPARE ISLANDS OF THE TILE
# A grid of 3 by 2 over the core. Each island starts at the centroid of the registers in
# its sixth of the core and moves to the emptiest clear spot within 5 um (8 um where that is
# full). It keeps off the
# pin edges, the output-register column and the cells of the worst paths at placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set column_um [expr {[ord::dbu_to_microns [$core dx]] / 3}]
set row_um [expr {[ord::dbu_to_microns [$core dy]] / 2}]
set registers [spare_registers]

# Registers that drive a cell_code port through at most two buffers or inverters
proc drives_port {inst prefix} {
  set pending [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match $prefix* [$bterm getName]]} { return 1 }
    }
    if {$depth == 2} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [list [[[$term getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

set output_boxes {}
foreach entry $registers {
  set inst [lindex $entry 0]
  if {[$inst findITerm QN] ne "NULL" && [drives_port $inst cell_code]} { lappend output_boxes [spare_inst_box_um $inst] }
}
estimate_parasitics -placement
set kept [spare_mark_boxes [spare_worst_cells 50] 1.0]
set kept [spare_mark_boxes $output_boxes 2.5 $kept]
puts "spares: [llength $output_boxes] output registers and the worst paths' cells kept clear"
set area_bins [spare_area_bins]

set reset_nets [spare_reset_nets {^reset_n(\$|$)}]
set clock_net [[$block findBTerm clk_core] getNet]
set height [spare_island_height 1]
set blocked {}
set islands {}
foreach column {0 1 2} name {west centre east} {
  foreach row {0 1} side {south north} {
    set x0 [expr {$core_x0 + $column * $column_um}]
    set y0 [expr {$core_y0 + $row * $row_um}]
    set served {}
    foreach entry $registers {
      lassign $entry inst domain x y
      if {$x >= $x0 && $x < $x0 + $column_um && $y >= $y0 && $y < $y0 + $row_um} { lappend served $entry }
    }
    lassign [spare_centroid $served] seed_x seed_y
    lassign [spare_place_island $seed_x $seed_y $height $area_bins $kept blocked {5.0 8.0} 3.0] x y density radius
    spare_island ${name}$side $x $y [list [list core $clock_net $reset_nets]]
    lappend islands [list ${name}$side $x $y clk_core]
    puts [format "spares: island %s at %.1f %.1f um, %d registers around, %.0f%% placed area" \
      ${name}$side $x $y [llength $served] [expr {100 * $density}]]
  }
}
spare_check_distance $islands 30.0
