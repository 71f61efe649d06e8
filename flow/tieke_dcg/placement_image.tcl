# PLACED TOP FOR THE PICTURE
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_CSV) w]
set die [$block getDieArea]
puts $out "die,[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]],,"

# Macros come first so the cells are drawn over their halos. Top registers keep their
# RTL names, so they are grouped by the block they belong to.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
foreach inst [concat $macros $cells] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set group logic
  if {$master eq "dcg_tile"} {
    set group tiles
  } elseif {[string match fakeram* $master]} {
    set group srams
  } elseif {[string match SDFH* $master]} {
    set group registers
    regexp {^u_([a-z]+(_[a-z]+)*)} $name -> group
  } elseif {[string match ICG* $master]} {
    set group clock_gates
  } elseif {[string match TAP* $master]} {
    set group taps
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set group port_buffers
  }
  set box [$inst getBBox]
  puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $group \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out [format "pin:%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $out
