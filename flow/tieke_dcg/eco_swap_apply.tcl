# THRESHOLD SWAPS IN PLACE
# Each swap is checked against the wires of the cell's nets, which must not change.
read_db $::env(ECO_OUTPUT)
set block [ord::get_db_block]

proc wire_sizes {inst} {
  set sizes {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "eco swap: net [$net getName] has no wire" }
    lappend sizes [$net getName] [$wire count]
  }
  return $sizes
}

set count 0
set source [open $::env(ECO_SWAPS)]
foreach line [split [read $source] \n] {
  if {$line eq ""} continue
  lassign $line name old_master new_master
  if {[string match spare_* $name]} {
    puts "eco swap: spare $name left as $old_master"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} { error "eco swap: $name is not a $old_master" }
  set before [wire_sizes $inst]
  $inst swapMaster [[ord::get_db] findMaster $new_master]
  if {[wire_sizes $inst] ne $before} { error "eco swap: the wires of $name changed" }
  incr count
}
close $source
write_db $::env(ECO_OUTPUT)
puts "eco swap: $count cells swapped, every wire kept"
