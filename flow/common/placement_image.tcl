# PLACED CELLS FOR THE PICTURE
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_CSV) w]
set die [$block getDieArea]
puts $out "die,[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]],,"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]

  # Registers keep their RTL names, so they show the stage. Other cells are grouped by kind.
  set group logic
  if {[string match SDFH* $master]} {
    set group registers
    regexp {^((u|g)_[a-z_]+)} $name -> group
  } elseif {[string match ICG* $master]} {
    set group clock_gates
  } elseif {[string match TAP* $master]} {
    set group taps
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set group port_buffers
  }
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
