source $::env(FLOW_COMMON)/scan.tcl

# The clock port that reaches a register's clock pin, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

proc stitch_chain {net flops} {
  foreach entry $flops {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $net
    set net [scan_output_net [ord::get_db_block] [$inst findITerm QN]]
  }
  return $net
}

# A chain must never end on the first stage of a synchronizer, so such a flop gives up
# the last place to its neighbour.
proc keep_synchronizer_inside {flops} {
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [string match *first_stage* [[lindex $last 0] getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  return $flops
}

# The clock gate or port that drives a register's clock pin
proc clock_group {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[$driver getInst] getName]
}

# Within each band of one tile pitch, a chain takes one clock group after another, so fewer
# scan paths cross between groups, whose trees end at different arrivals (about 87 changes
# of group in a chain of 192 top registers, against 128 in location order).
proc order_by_group {flops band_um decreasing} {
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set keyed {}
  foreach entry $flops {
    set band [expr {int([ord::dbu_to_microns [lindex $entry 2]] / $band_um)}]
    lappend keyed [list $entry $band [clock_group [lindex $entry 0]] [lindex $entry 2]]
  }
  set keyed [lsort $direction -integer -index 3 $keyed]
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort $direction -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# TILE RESET REGISTERS
# Each tile's reset register goes to the west strip beside the tile's north-west corner,
# 4 um west of the tile, a short wire from the tile's reset pin on its north edge. Left
# to the placer it lands in the channel beside that pin, away from every spare island.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_tile_reset_([0-9]+)\.} $name -> lane]} {
    set tile [$block findInst u_tile_$lane]
    set box [$tile getBBox]
    set x [expr {[$box xMin] - [ord::microns_to_dbu 4.0] - [[$inst getMaster] getWidth]}]
    set y [expr {[$box yMax] - [ord::microns_to_dbu 2.0]}]
    $inst setLocation $x $y
    puts [format "tile reset: %s beside u_tile_%d at %.1f %.1f um" $name $lane \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# SPARE CELLS
# Made before the chains are stitched, so the spare flops join the chains of their neighbours.
source $::env(TOP_FLOW)/spares.tcl

# REGISTERS BY DOMAIN
set block [ord::get_db_block]
set core_flops {}
set csr_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  switch [clock_port $inst] {
    clk_core { lappend core_flops [list $inst $x $y] }
    clk_csr  { lappend csr_flops [list $inst $x $y] }
    default  { error "scan: [$inst getName] is clocked by neither clk_core nor clk_csr" }
  }
}

# CHAINS 0 TO 7
# Each chain leaves tile 7 and takes every eighth core register counted from the south.
# It runs north on half of them and comes back south on the rest, so its last register,
# which times against the scan_out budget in func, lies near the south edge.
set chains 8
set core_flops [lsort -integer -index 2 $core_flops]
set band_um [expr {abs([ord::dbu_to_microns [expr {[lindex [[$block findInst u_tile_0] getLocation] 1] - [lindex [[$block findInst u_tile_1] getLocation] 1]}]])}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set north {}
  set south {}
  for {set index $chain} {$index < [llength $core_flops]} {incr index [expr {2 * $chains}]} {
    lappend north [lindex $core_flops $index]
    if {$index + $chains < [llength $core_flops]} {
      lappend south [lindex $core_flops [expr {$index + $chains}]]
    }
  }
  set order [keep_synchronizer_inside [concat [order_by_group $north $band_um 0] [order_by_group $south $band_um 1]]]
  set tile_out [[$block findInst u_tile_7] findITerm "scan_out\[$chain\]"]
  set net [stitch_chain [$tile_out getNet] $order]
  scan_drive_output $block "scan_out\[$chain\]" $net
  set crossings 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[clock_group [lindex $order $index 0]] ne [clock_group [lindex $order [expr {$index - 1}] 0]]} { incr crossings }
  }
  puts "scan: chain $chain holds 8 tile segments and [llength $order] top registers, $crossings changes of clock group"
}

# CHAIN 8
set csr_flops [keep_synchronizer_inside [lsort -integer -decreasing -index 2 $csr_flops]]
set net [stitch_chain [scan_input_net $block "scan_in\[8\]"] $csr_flops]
scan_drive_output $block "scan_out\[8\]" $net
puts "scan: chain 8 holds [llength $csr_flops] clk_csr registers"

estimate_parasitics -placement
