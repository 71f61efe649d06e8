# CELLS AND SPARE ISLANDS FOR THE PICTURE
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_CSV) w]
set die [$block getDieArea]
puts $out "die,[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]],,"

proc box_line {group box {margin 0.0}} {
  return [format "%s,%.3f,%.3f,%.3f,%.3f" $group \
    [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
}

# Macros first, spares last, so the islands are drawn over everything
set macros {}
set cells {}
set islands [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    lappend cells $inst
  }
}
foreach inst $macros { puts $out [box_line macros [$inst getBBox]] }
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set group logic
  if {[string match SDFH* $master]} {
    set group registers
  } elseif {[string match ICG* $master]} {
    set group clock_gates
  }
  puts $out [box_line $group [$inst getBBox]]
}

# Each island is outlined 2 um outside its cells, so it shows at the die's scale.
dict for {island members} $islands {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    puts $out [box_line spares $box]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set outline [odb::Rect]
  $outline init $x0 $y0 $x1 $y1
  puts $out [box_line spare_islands $outline 2.0]
}
close $out
puts "spare image: [dict size $islands] islands"
