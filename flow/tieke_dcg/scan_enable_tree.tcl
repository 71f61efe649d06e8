# SCAN ENABLE TREE
# Placement leaves scan_enable on a buffer tree that repair_design grew net by net, up to
# nine levels deep, with one net spanning 384 um. The tree is rebuilt here by region: a
# band buffer beside each tile drives the tile's pin and a leaf buffer for every run of at
# most 24 top registers within 20 um. repair_design then buffers the trunk from the port.
set block [ord::get_db_block]
set band_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set leaf_run_um 20.0
set leaf_run_sinks 24

proc center_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Port buffer and the tree behind it
set port_net [[$block findBTerm scan_enable] getNet]
set port_loads {}
foreach term [$port_net getITerms] {
  if {[$term isInputSignal]} { lappend port_loads $term }
}
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan_enable_tree: scan_enable has no port buffer of its own"
}
set trunk [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set sinks {}
set old_buffers {}
set pending [list $trunk]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      error "scan_enable_tree: inverter [$inst getName] in the scan enable tree"
    } else {
      lappend sinks $term
    }
  }
}

# Take the old tree apart
foreach term $sinks { $term disconnect }
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan_enable_tree: [llength $old_buffers] buffers removed, [llength $sinks] pins"

# Sinks by tile band
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcg_tile"} { lappend tiles $inst }
}
set bands {}
foreach term $sinks {
  lassign [center_um [$term getInst]] x y
  set nearest ""
  set distance 1e9
  foreach tile $tiles {
    set gap [expr {abs([lindex [center_um $tile] 1] - $y)}]
    if {$gap < $distance} { set distance $gap; set nearest [$tile getName] }
  }
  dict lappend bands $nearest [list $term $x $y]
}

# Band and leaf buffers
set leaf_count 0
dict for {tile entries} $bands {
  set band_net [odb::dbNet_create $block scan_enable_band_$tile]
  set band [odb::dbInst_create $block $band_master scan_enable_band_buffer_$tile]
  [$band findITerm A] connect $trunk
  [$band findITerm Y] connect $band_net

  set registers {}
  foreach entry $entries {
    if {[[[[lindex $entry 0] getInst] getMaster] getName] eq "dcg_tile"} {
      [lindex $entry 0] connect $band_net
    } else {
      lappend registers $entry
    }
  }
  set runs {}
  set run {}
  foreach entry [lsort -real -index 2 $registers] {
    if {[llength $run] == $leaf_run_sinks ||
        ([llength $run] > 0 && [lindex $entry 2] - [lindex $run 0 2] > $leaf_run_um)} {
      lappend runs $run
      set run {}
    }
    lappend run $entry
  }
  if {[llength $run]} { lappend runs $run }

  lassign [center_um [$block findInst $tile]] band_x band_y
  if {[llength $runs]} {
    set band_x 0.0
    set band_y 0.0
  }
  foreach run $runs {
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_$leaf_count]
    set leaf [odb::dbInst_create $block $leaf_master scan_enable_leaf_buffer_$leaf_count]
    [$leaf findITerm A] connect $band_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0.0
    set y 0.0
    foreach entry $run {
      [lindex $entry 0] connect $leaf_net
      set x [expr {$x + [lindex $entry 1] / [llength $run]}]
      set y [expr {$y + [lindex $entry 2] / [llength $run]}]
    }
    $leaf setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $leaf setPlacementStatus PLACED
    set band_x [expr {$band_x + $x / [llength $runs]}]
    set band_y [expr {$band_y + $y / [llength $runs]}]
    incr leaf_count
  }
  $band setLocation [ord::microns_to_dbu $band_x] [ord::microns_to_dbu $band_y]
  $band setPlacementStatus PLACED
  puts [format "scan_enable_tree: band %s, %d registers in %d runs, buffer at %.1f %.1f um" \
    $tile [llength $registers] [llength $runs] $band_x $band_y]
}

# Trunk
# scan_enable is held at neither value here, so repair_design buffers the trunk, and the
# setup repair that follows holds it at 0 as before.
estimate_parasitics -placement
repair_design
detailed_placement
report_net -digits 1 [$trunk getName]
