read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "eco patch: FAIL $message"
  exit 1
}

# Spare gates are dont_touch in the base, which also bars a new connection. The flag is
# cleared around each edit and set again.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $touch
}

proc find_pin {block reference} {
  set cut [string last "/" $reference]
  if {$cut < 1} { fail "cannot read pin $reference" }
  set name [string range $reference 0 [expr {$cut - 1}]]
  set pin [string range $reference [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$name has no pin $pin" }
  return $iterm
}

# READ THE PATCH
set expects {}
set aliases {}
set drives {}
set connects {}
set function ""
set uses {}
set handle [open $::env(ECO_PATCH) r]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  if {$kind eq "function" && [llength $words] == 2} {
    set function [lindex $words 1]
  } elseif {$kind eq "use" && [llength $words] == 2 && $function ne ""} {
    lappend uses [list [lindex $words 1] $function]
  } elseif {$kind eq "expect" && [llength $words] == 3} {
    lappend expects [lrange $words 1 2]
  } elseif {$kind eq "net" && [llength $words] == 3} {
    lappend aliases [lrange $words 1 2]
  } elseif {$kind eq "drive" && [llength $words] == 3 && $function ne ""} {
    lappend drives [list {*}[lrange $words 1 2] $function]
  } elseif {$kind eq "connect" && [llength $words] == 3 && $function ne ""} {
    lappend connects [list {*}[lrange $words 1 2] $function]
  } else {
    fail "$::env(ECO_PATCH) line $number: cannot read '$line'"
  }
}
close $handle

# CHECK THE BASE
foreach entry $expects {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], not a $master"
  }
}

# Every name is resolved on the base before the first change.
set nets [dict create]
foreach entry $aliases {
  lassign $entry alias reference
  set net [[find_pin $block $reference] getNet]
  if {$net eq "NULL"} { fail "$reference has no net" }
  if {[dict exists $nets $alias] && [dict get $nets $alias] ne $net} {
    fail "$alias names two nets"
  }
  dict set nets $alias $net
}
set moves {}
foreach entry $connects {
  lassign $entry reference target function
  set iterm [find_pin $block $reference]
  if {![$iterm isInputSignal]} { fail "$reference is not a signal input" }
  lappend moves [list $iterm [$iterm getNet] $target $function $reference]
}

# NEW NETS
set changed [dict create]
set used [dict create]
set rewired [dict create]
foreach entry $uses {
  lassign $entry name function
  if {[$block findInst $name] eq "NULL"} { fail "no instance $name" }
  if {![string match "spare_*" $name]} { fail "$name is not a spare cell" }
  dict set used $name $function
}
foreach entry $drives {
  lassign $entry reference name function
  set iterm [find_pin $block $reference]
  if {![$iterm isOutputSignal]} { fail "$reference is not an output" }
  if {[$iterm getNet] ne "NULL"} { fail "$reference already drives [[$iterm getNet] getName]" }
  if {[dict exists $nets $name] || [$block findNet $name] ne "NULL"} { fail "net $name exists" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  rewire $iterm $net
  dict set nets $name $net
  dict set changed $name 1
  dict set used [[$iterm getInst] getName] $function
}

# CONNECTIONS
foreach move $moves {
  lassign $move iterm old target function reference
  if {![dict exists $nets $target]} { fail "$reference: no net named $target" }
  set net [dict get $nets $target]
  if {$old ne "NULL"} {
    if {$old eq $net} { fail "$reference is already on $target" }
    dict set changed [$old getName] 1
  }
  rewire $iterm $net
  dict set changed [$net getName] 1
  set inst [$iterm getInst]
  if {[string match "spare_*" [$inst getName]]} {
    dict set used [$inst getName] $function
  } else {
    dict set rewired [$inst getName] $function
  }
}

# Each changed net has one driver, and each new net a load.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
    if {[$iterm isInputSignal]} { incr loads }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} { fail "net $name has $drivers drivers" }
  if {$loads == 0} { fail "net $name has no load" }
}

# OLD WIRES OFF
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# OUTPUTS
set out $::env(ECO_PATCH_OUT)
file mkdir $out
set handle [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $handle $name }
close $handle
# The splice releases held nets near these cells' pins, and the timing stage reads the
# paths through them: the spares used and the cells of the base whose inputs moved.
set handle [open $out/new_cells.txt w]
foreach name [lsort [concat [dict keys $used] [dict keys $rewired]]] { puts $handle $name }
close $handle
set handle [open $out/used_spares.csv w]
puts $handle "instance,master,function"
foreach name [lsort [dict keys $used]] {
  puts $handle "$name,[[[$block findInst $name] getMaster] getName],[dict get $used $name]"
}
close $handle
set handle [open $out/rewired_cells.csv w]
puts $handle "instance,master,function"
foreach name [lsort [dict keys $rewired]] {
  puts $handle "$name,[[[$block findInst $name] getMaster] getName],[dict get $rewired $name]"
}
close $handle

set counts [dict create]
dict for {name function} $used { dict incr counts $function }
dict for {function count} $counts { puts "eco patch: function $function uses $count spare cells" }
puts "eco patch: [dict size $used] spare cells used, [dict size $rewired] cells of the base rewired, [dict size $changed] nets changed"

write_db $out/patched.odb
write_def $out/patched.def
puts "eco patch: pass"
