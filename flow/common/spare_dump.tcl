# SPARE DUMP
# One JSON record a line: a header, every spare, every other register, the cell totals,
# and an end record with the counts, so that a cut file is told from a whole one. The
# database calls DEF's FIXED status FIRM.

source [file join [file dirname [info script]] spares.tcl]

set db_path $::env(SPARE_DB)
set out_path $::env(SPARE_DUMP)
set buffer_re [expr {[info exists ::env(SPARE_BUFFER_RE)] ? $::env(SPARE_BUFFER_RE) : {^(BUF|INV|HB)}}]
set inverter_re {^INV}
set physical_re {^(FILLER|DECAP|TAPCELL)}
set max_depth 64

read_db $db_path
set block [ord::get_db_block]

proc json_str {text} {
  set map [list "\\" "\\\\" "\"" "\\\"" "\n" "\\n" "\r" "\\r" "\t" "\\t"]
  return "\"[string map $map $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_obj {args} {
  set parts {}
  foreach {key value} $args { lappend parts "[json_str $key]:$value" }
  return "{[join $parts ,]}"
}

proc um {dbu} {
  return [format %.4f [ord::dbu_to_microns $dbu]]
}

proc signal_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    lappend terms $term
  }
  return $terms
}

proc pin_name {term} {
  return [[$term getMTerm] getName]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# A cell that a walk passes: one signal input and one signal output, a buffer-like master
proc pass_cell {inst} {
  if {[is_spare $inst]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {![regexp $::buffer_re [$master getName]]} { return 0 }
  set inputs 0
  set outputs 0
  foreach term [signal_terms $inst] {
    if {[$term isInputSignal]} { incr inputs }
    if {[$term isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc pass_terms {inst} {
  set input NULL
  set output NULL
  foreach term [signal_terms $inst] {
    if {[$term isInputSignal]} { set input $term }
    if {[$term isOutputSignal]} { set output $term }
  }
  return [list $input $output]
}

proc inversion {inst} {
  return [expr {[regexp $::inverter_re [[$inst getMaster] getName]] ? 1 : 0}]
}

# The cells that a walk passed, by name and master
proc json_via {via} {
  return [json_list [lmap inst $via {json_obj inst [json_str [$inst getName]] master [json_str [[$inst getMaster] getName]]}]]
}

proc inst_end {kind inst term inversions via} {
  return [json_obj kind [json_str $kind] inst [json_str [$inst getName]] pin [json_str [pin_name $term]] \
    master [json_str [[$inst getMaster] getName]] inversions $inversions \
    via [json_via $via]]
}

proc port_end {bterm inversions via} {
  return [json_obj kind [json_str port] port [json_str [$bterm getName]] inversions $inversions \
    via [json_via $via]]
}

# The source of a net: walk back through pass cells to the first other driver or a port
proc net_source {net} {
  set inversions 0
  set via {}
  for {set depth 0} {$depth < $::max_depth} {incr depth} {
    if {$net eq "NULL"} {
      return [json_obj kind [json_str none] inversions $inversions via [json_via $via]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { return [port_end $bterm $inversions $via] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term; break }
    }
    if {$driver eq "NULL"} {
      return [json_obj kind [json_str undriven] net [json_str [$net getName]] inversions $inversions \
        via [json_via $via]]
    }
    set inst [$driver getInst]
    if {![pass_cell $inst]} { return [inst_end inst $inst $driver $inversions $via] }
    lappend via $inst
    incr inversions [inversion $inst]
    set net [[lindex [pass_terms $inst] 0] getNet]
  }
  return [json_obj kind [json_str deep] inversions $inversions via [json_via $via]]
}

# The direct loads of a net, and its loads past pass cells with the cells passed
proc net_loads {net} {
  set direct {}
  set resolved {}
  if {$net eq "NULL"} { return [list $direct $resolved] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend direct [port_end $bterm 0 {}] }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lappend direct [inst_end inst [$term getInst] $term 0 {}]
  }
  set pending [list [list $net 0 {}]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inversions via
    set pending [lrange $pending 1 end]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[llength $via] > $::max_depth} {
      lappend resolved [json_obj kind [json_str deep] inversions $inversions via [json_via $via]]
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend resolved [port_end $bterm $inversions $via] }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[pass_cell $inst]} {
        set output [lindex [pass_terms $inst] 1]
        set next [$output getNet]
        set passed [concat $via [list $inst]]
        set flips [expr {$inversions + [inversion $inst]}]
        if {$next eq "NULL" || ([llength [$next getITerms]] == 1 && [llength [$next getBTerms]] == 0)} {
          # A pass cell that drives nothing ends the walk as a load of its own
          lappend resolved [inst_end inst $inst $term $inversions $via]
        } else {
          lappend pending [list $next $flips $passed]
        }
      } else {
        lappend resolved [inst_end inst $inst $term $inversions $via]
      }
    }
  }
  return [list $direct $resolved]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set out [open $out_path w]
puts $out [json_obj record [json_str header] format [json_str spare-dump-1] db [json_str $db_path] \
  block [json_str [$block getName]] dbu_per_um [$block getDbUnitsPerMicron] buffer_re [json_str $buffer_re] \
  inverter_re [json_str $inverter_re]]

set spare_count 0
set register_count 0
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isBlock] && ![regexp $physical_re [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lassign [centre $inst] x y

  if {[is_spare $inst]} {
    set box [$inst getBBox]
    set pins {}
    foreach term [signal_terms $inst] {
      set net [$term getNet]
      set net_name [expr {$net eq "NULL" ? "null" : [json_str [$net getName]]}]
      if {[$term isOutputSignal]} {
        lassign [net_loads $net] direct resolved
        lappend pins [json_obj pin [json_str [pin_name $term]] dir [json_str output] net $net_name \
          loads [json_list $direct] resolved_loads [json_list $resolved]]
      } else {
        set direction [expr {[$term isInputSignal] ? "input" : "other"}]
        set source [expr {$net eq "NULL" ? [json_obj kind [json_str none] inversions 0 via {[]}] : [net_source $net]}]
        lappend pins [json_obj pin [json_str [pin_name $term]] dir [json_str $direction] net $net_name source $source]
      }
    }
    puts $out [json_obj record [json_str spare] name [json_str $name] master [json_str [$master getName]] \
      status [json_str [$inst getPlacementStatus]] orient [json_str [$inst getOrient]] \
      fixed [expr {[$inst isFixed] ? "true" : "false"}] dont_touch [expr {[$inst isDoNotTouch] ? "true" : "false"}] \
      x $x y $y bbox [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]] \
      area [format %.6f [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]] \
      pins [json_list $pins]]
    incr spare_count
  } elseif {![$master isBlock] && [$master isSequential]} {
    puts $out [json_obj record [json_str register] name [json_str $name] master [json_str [$master getName]] \
      domain [json_str [spare_clock_domain $inst]] x $x y $y]
    incr register_count
  }
}
puts $out [json_obj record [json_str cells] count $cell_count area_um2 [format %.4f $cell_area] \
  left_out [json_str $physical_re]]
puts $out [json_obj record [json_str end] spares $spare_count registers $register_count]
close $out
puts "spare dump: $spare_count spares, $register_count registers, $cell_count cells of [format %.1f $cell_area] um2 from $db_path to $out_path"
