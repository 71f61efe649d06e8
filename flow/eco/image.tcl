# ECO CELLS FOR THE PICTURE
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set new_cells {}
foreach name [split [string trim [read [open $::env(IMAGE_NEW_CELLS)]]] "\n"] { dict set new_cells $name 1 }
set out [open $::env(IMAGE_CSV) w]
set die [$block getDieArea]
puts $out "die,[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]],,"

# Fill and taps are left out. The new cells are written last, so they are drawn on top.
set rows {}
set marked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set group cells
  if {[$master getName] eq "dcg_tile"} {
    set group tiles
  } elseif {[string match fakeram* [$master getName]]} {
    set group srams
  } elseif {[dict exists $new_cells [$inst getName]]} {
    set group eco_cells
  }
  set box [$inst getBBox]
  set row [format "%s,%.3f,%.3f,%.3f,%.3f" $group \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  if {$group eq "eco_cells"} { lappend marked $row } else { lappend rows $row }
}
foreach row [concat $rows $marked] { puts $out $row }
close $out
puts "image: [llength $marked] new cells marked"
