source $::env(FLOW_COMMON)/spares.tcl

# SPARE ISLANDS OF THE TOP
# Two islands for each lane in the west strip, one at the pointer logic's mid-height and
# one at the register port with a clk_csr and a clk_core register pair, since both
# halves of the bridge sit there. Each island moves from its seed to the emptiest clear
# spot within 6 um (up to 12 um where that is full), off the macros, the pin edges and
# the cells of the worst paths.
set block [ord::get_db_block]
set registers [spare_registers]

proc matching {registers pattern} {
  return [lsearch -all -inline -regexp -index 0 [lmap entry $registers {
    list [[lindex $entry 0] getName] {*}[lrange $entry 1 end]
  }] $pattern]
}

# Seeds
# The register port island starts among the clk_csr half of the bridge and the reset
# synchronizers beside it, the pointer island among the edge-12 registers of the pointer
# logic and its run flags. The start registers sit there too, whatever lane they serve,
# so they count with the pointer logic and not with a lane band. Each lane band (the
# tile's pitch) splits its other registers into two clusters, started from its feeder and
# table registers and from the rest, by a few rounds of nearest-centroid assignment.
set port_pattern {^(u_bridge_csr|u_csr_reset_sync|u_bridge_reset_sync)\.}
set pointer_pattern {^u_dwa\.(run_held|dwa_off_held|u_run_gate|u_slot_[ab]\.(running_pointer|group_total|lane_start|u_))}
set seeds [list [list port [spare_centroid [matching $registers $port_pattern]] {clk_csr clk_core}] \
                [list pointer [spare_centroid [matching $registers $pointer_pattern]] clk_core]]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcg_tile"} { lappend tiles [list $inst [lindex [spare_center_um $inst] 1]] }
}
set tiles [lsort -real -decreasing -index 1 $tiles]
set lane_registers {}
foreach entry [matching $registers {.}] {
  lassign $entry name domain
  if {$domain ne "clk_core" || [regexp $port_pattern $name] || [regexp $pointer_pattern $name]} continue
  lappend lane_registers $entry
}
for {set lane 0} {$lane < [llength $tiles]} {incr lane} {
  set centre [lindex $tiles $lane 1]
  set north [expr {$lane == 0 ? 1e9 : ($centre + [lindex $tiles [expr {$lane - 1}] 1]) / 2}]
  set south [expr {$lane == [llength $tiles] - 1 ? -1e9 : ($centre + [lindex $tiles [expr {$lane + 1}] 1]) / 2}]
  set band {}
  foreach entry $lane_registers {
    if {[lindex $entry 3] >= $south && [lindex $entry 3] < $north} { lappend band $entry }
  }
  set feed [lsearch -all -inline -regexp -index 0 $band "^(u_feeder_$lane|u_table_$lane)\\."]
  set rest [lsearch -all -inline -regexp -not -index 0 $band "^(u_feeder_$lane|u_table_$lane)\\."]
  set first [spare_centroid $feed]
  if {[llength $rest] >= 8} {
    set second [spare_centroid $rest]
  } else {
    set second [list [lindex $first 0] [expr {2 * $centre - [lindex $first 1]}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set near_first {}
    set near_second {}
    foreach entry $band {
      lassign $entry name domain x y
      set to_first [expr {abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])}]
      set to_second [expr {abs($x - [lindex $second 0]) + abs($y - [lindex $second 1])}]
      if {$to_first <= $to_second} { lappend near_first $entry } else { lappend near_second $entry }
    }
    if {[llength $near_first]} { set first [spare_centroid $near_first] }
    if {[llength $near_second]} { set second [spare_centroid $near_second] }
  }
  lappend seeds [list lane${lane}feed $first clk_core] [list lane${lane}dwa $second clk_core]
  puts [format "spares: lane %d, %d registers, clusters of %d and %d" $lane [llength $band] \
    [llength $near_first] [llength $near_second]]
}

# Kept clear
estimate_parasitics -placement
set kept [spare_mark_boxes [spare_worst_cells 50] 1.0]
set kept [spare_mark_boxes [spare_worst_cells 64 -from [get_cells u_table_*.read_word*] \
  -to [get_cells u_table_engine.fetched_word*]] 1.0 $kept]
set blocked {}
set strip_east 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [spare_inst_box_um $inst] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] [expr {$x1 + 1.5}] [expr {$y1 + 1.5}]]
  if {[[$inst getMaster] getName] eq "dcg_tile"} { set strip_east [expr {min($strip_east, $x0 - 1.5)}] }
}

# The channels between the tiles are kept for routing, so every island stays in the west strip.
lappend blocked [list $strip_east -1e9 1e9 1e9]
set area_bins [spare_area_bins]

# Islands
set reset_sources [dict create \
  clk_core [spare_reset_nets {^u_core_reset_sync\.sync_reset_n}] \
  bridge   [spare_reset_nets {^u_bridge_reset_sync\.sync_reset_n}] \
  clk_csr  [spare_reset_nets {^u_csr_reset_sync\.sync_reset_n}]]
set islands {}
foreach seed $seeds {
  lassign $seed name centroid domains
  set pairs {}
  foreach domain $domains {
    # The core pair at the register port takes the bridge's reset (rst_csr_n in clk_core), as
    # the core half of the bridge does.
    set source [expr {$name eq "port" && $domain eq "clk_core" ? "bridge" : $domain}]
    lappend pairs [list [string map {clk_ ""} $domain] [[$block findBTerm $domain] getNet] [dict get $reset_sources $source]]
  }
  lassign [spare_place_island {*}$centroid [spare_island_height [llength $pairs]] $area_bins $kept blocked {6.0 9.0 12.0} 3.0] \
    x y density radius
  spare_island $name $x $y $pairs
  lappend islands [list $name $x $y $domains]
  puts [format "spares: island %s at %.1f %.1f um (seed %.1f %.1f), %.0f%% placed area" $name $x $y {*}$centroid [expr {100 * $density}]]
}
spare_check_distance $islands 30.0
