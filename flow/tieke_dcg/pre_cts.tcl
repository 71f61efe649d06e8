# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the tiles' macro tree, which clocks them well
# ahead of the registers that talk to them. Their clock pins are taken off the net here
# and hung on the register tree once it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# TOP BRANCH
# The tiles' registers sit about 190 ps behind their clock pins and the top's registers
# about 90 ps behind their clock gates. The top's gates, its few ungated registers and,
# after the tree, its SRAMs therefore hang on a branch of their own behind one buffer,
# clock_top_buffer, which the builder balances against the tile pins. The branch is a
# binary spine down the logic strip with one tap beside each tile, so every tap has the
# same wire and buffer count from clock_top_buffer. balance_tree.tcl sets the delay
# between the two branches.
set clock_net [[$block findBTerm clk_core] getNet]
set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcg_tile"} { lappend tiles $inst }
}
set tiles [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $tiles]

# Strip between the SRAMs and the tiles
set sram_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set sram_edge [expr {max($sram_edge, [[$inst getBBox] xMax])}] }
}
set spine_x [expr {($sram_edge + [[[lindex $tiles 0] getBBox] xMin]) / 2}]
set band_ys [lmap tile $tiles {expr {([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2}}]

proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Branch root, level with the clock port
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set top_net [spine_buffer clock_top_buffer $spine_master $spine_x [$port_box yMin] $clock_net]

# Spine: halves, quarters and one tap for each tile band
proc spine_level {name master x ys input} {
  if {[llength $ys] == 1} { return [list $input] }
  set half [expr {[llength $ys] / 2}]
  set taps {}
  foreach part [list [lrange $ys 0 [expr {$half - 1}]] [lrange $ys $half end]] suffix {n s} {
    set centre [expr {round([tcl::mathfunc::avg {*}$part])}]
    set net [spine_buffer ${name}_$suffix $master $x $centre $input]
    lappend taps {*}[spine_level ${name}_$suffix $master $x $part $net]
  }
  return $taps
}
proc tcl::mathfunc::avg {args} { expr {[tcl::mathop::+ {*}$args] / double([llength $args])} }
set taps [spine_level clock_spine $spine_master $spine_x $band_ys $top_net]

# Every top sink goes to the tap of its band
set moved 0
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq "dcg_tile" || [$inst getName] eq "clock_top_buffer"} continue
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  set nearest 0
  for {set band 1} {$band < [llength $band_ys]} {incr band} {
    if {abs([lindex $band_ys $band] - $y) < abs([lindex $band_ys $nearest] - $y)} { set nearest $band }
  }
  $term disconnect
  $term connect [lindex $taps $nearest]
  incr moved
}
set used {}
foreach tap $taps {
  if {[llength [$tap getITerms]] > 1} {
    lappend used $tap
    continue
  }
  odb::dbInst_destroy [[$tap getFirstOutput] getInst]
  odb::dbNet_destroy $tap
}
set taps $used
puts "pre_cts: $moved clock pins moved onto [llength $taps] spine taps"

# The builder gets the root, the taps and every net behind a clock gate. The spine itself
# is left out of the list, so it is not buffered again.
set clock_nets [list clk_core clk_csr {*}[lmap tap $taps {$tap getName}]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend clock_nets [$net getName] }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
puts "pre_cts: [llength $clock_nets] clock nets for the builder"

# SCAN ENABLE
source $::env(TOP_FLOW)/scan_enable_tree.tcl
