# HOLD BUFFERS BY PATH
# Each chain of hold buffers is followed back to the pin that launches it and forward to
# the pins that it serves, and counted by the kinds of both ends.
read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set pattern $::env(CLASS_PATTERN)

proc is_hold {inst pattern} {
  expr {[regexp $pattern [$inst getName]]}
}

proc end_kind {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  regsub {\[\d+\]$} $pin {} pin
  if {$master eq "dcg_tile"} { return "tile $pin" }
  if {[string match fakeram* $master]} { return "SRAM $pin" }
  if {[string match ICG* $master]} { return "clock gate $pin" }
  if {[[$inst getMaster] isSequential]} { return "register $pin" }
  return "logic"
}

# Kinds of pin reached from a net through hold buffers and logic, backwards to the
# drivers or forwards to the loads, nearest first
proc reach {net pattern forward} {
  set kinds {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0 && [llength $seen] < 200} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[llength [$current getBTerms]] > 0} {
      dict set kinds [expr {$forward ? "output port" : "input port"}] 1
    }
    foreach term [$current getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[is_hold $inst $pattern] || !([$master isSequential] || [$master isBlock])} {
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend pending [$other getNet] }
        }
      } else {
        dict set kinds [end_kind $term] 1
      }
    }
  }
  return [dict keys $kinds]
}

set classes {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst $pattern]} continue
  incr total
  set source [lindex [reach [[$inst findITerm A] getNet] $pattern 0] 0]
  if {$source eq ""} { set source logic }
  set sinks [lsort [reach [[$inst findITerm Y] getNet] $pattern 1]]
  if {[llength $sinks] == 0} { set sinks none }
  dict incr classes "$source -> [join $sinks {, }]"
}

puts "hold classes: $total buffers matching $pattern"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "hold class: %6d  %s" $count $class]
}
