# CLOCK TREE BALANCE
# The builder gives the tile clock pins and the top branch's buffer one arrival, and the
# top branch's spine and taps give its clock gates another. Behind them the tiles add their own
# tree (from their Liberty view) and the gates add the gate and a short tree of their own.
# Each balance point (a tile clock pin, a clock gate input, an SRAM clock pin or an
# ungated register) is delayed here, one buffer at a time, until the centre of its sinks'
# window meets the target. A point that lands later than that is moved up one tree level.
# Arrivals are at SS, midway between early and late.
set balance_step_ps 20.0
set half_step [expr {$balance_step_ps * 0.6}]
set ::balance_buffer BUFx4f_ASAP7_75t_L ;# drives the point
set ::sram_buffer BUFx12f_ASAP7_75t_L  ;# drives an SRAM clock pin (25 fF)
set ::chain_buffer BUFx2_ASAP7_75t_L   ;# drives the next buffer of a chain

# Internal insertion of the tile, from its Liberty view
set tile_lib [open $::env(TILE_VIEW_DIR)/dcg_tile_ss.lib]
set tile_text [read $tile_lib]
close $tile_lib
set tile_early 1e9
set tile_late 0
foreach {match type rise fall} [regexp -all -inline \
    {timing_type : (min|max)_clock_tree_path;[^v]*values\("([0-9.]+)"\)[^v]*values\("([0-9.]+)"\)} $tile_text] {
  if {$type eq "min"} {
    set tile_early [expr {min($tile_early, $rise, $fall)}]
  } else {
    set tile_late [expr {max($tile_late, $rise, $fall)}]
  }
}
if {$tile_late == 0} {
  error "balance: no clock tree path in the tile's Liberty view"
}
puts [format "balance: tile internal insertion %.1f to %.1f ps" $tile_early $tile_late]

# {pin {early late}} in ps for every clk_core sink, the tiles' registers included, by the
# database's pin names, which escape brackets where the timer's do not
proc sink_windows {tile_early tile_late} {
  estimate_parasitics -placement
  set windows {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk_core] {
    if {![dict exists $corners slow]} continue
    set time [expr {[dict get $corners slow] * 1e12}]
    set term [sta::sta_to_db_pin $pin]
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[[[$pin instance] cell] name] eq "dcg_tile"} {
      dict set windows $name [list [expr {$time + $tile_early}] [expr {$time + $tile_late}]]
    } else {
      dict set windows $name [list $time $time]
    }
  }
  return $windows
}

# Sink pin names behind a net, through buffers and clock gates
proc sinks_behind {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL"} continue
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend found "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $found
}

# Delay one clock pin by a buffer of its own. The buffer that drove the pin before now
# drives only the new one, so it takes the small chain buffer.
proc delay_pin {term index} {
  set block [ord::get_db_block]
  set master $::balance_buffer
  if {[string match fakeram* [[[$term getInst] getMaster] getName]]} { set master $::sram_buffer }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] balance_clock_buffer_$index]
  set net [odb::dbNet_create $block balance_clock_$index]
  $net setSigType CLOCK
  set source [$term getNet]
  set previous [$source getFirstOutput]
  $term disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $term connect $net
  set box [$term getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {$previous ne "NULL" && [string match balance_clock_buffer_* [[$previous getInst] getName]]} {
    [$previous getInst] swapMaster [[ord::get_db] findMaster $::chain_buffer]
  }
}

# Latency at a pin in ps at SS, midway between early and late
proc pin_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow] * 1e12}]
}

# Move a clock pin from its buffer's output to the buffer's input
proc advance_pin {term} {
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getName] eq "clock_top_buffer"} { return 0 }
  set source [[$buffer findITerm A] getNet]
  if {$source eq "NULL" || [llength [$source getBTerms]] > 0} { return 0 }
  $term disconnect
  $term connect $source
  return 1
}

# {early late} over the sinks of a point
proc point_window {windows sinks} {
  set first 1e9
  set last -1e9
  foreach sink $sinks {
    if {![dict exists $windows $sink]} continue
    lassign [dict get $windows $sink] sink_first sink_last
    set first [expr {min($first, $sink_first)}]
    set last [expr {max($last, $sink_last)}]
  }
  return [list $first $last]
}

# BALANCE POINTS
# {name {term sinks kind}}, kind tile, gate or pin
set block [ord::get_db_block]
set points {}
set windows [sink_windows $tile_early $tile_late]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dcg_tile"} {
    dict set points [$inst getName] [list [$inst findITerm clk_core] [list "[$inst getName]/clk_core"] tile]
  } elseif {[string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set sinks [sinks_behind [[$inst findITerm GCLK] getNet]]
    if {[lindex [point_window $windows $sinks] 0] < 1e9} {
      dict set points [$inst getName] [list [$inst findITerm CLK] $sinks gate]
    }
  }
}

# Registers and SRAMs that no gate drives are points of their own
dict for {sink window} $windows {
  if {[string match */clk_core $sink]} continue
  set gated 0
  dict for {point entry} $points {
    if {[lindex $entry 2] eq "gate" && $sink in [lindex $entry 1]} { set gated 1; break }
  }
  if {$gated} continue
  set inst_name [string range $sink 0 [expr {[string last / $sink] - 1}]]
  set pin_name [string range $sink [expr {[string last / $sink] + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "balance: no instance $inst_name" }
  set term [$inst findITerm $pin_name]
  dict set points $sink [list $term [list $sink] pin]
}
puts "balance: [dict size $points] points"

dict for {point entry} $points {
  lassign [point_window $windows [lindex $entry 1]] first last
  puts [format "balance: before %-48s %-4s %7.1f to %7.1f ps" $point [lindex $entry 2] $first $last]
}

# TOP BRANCH TAP
# The top branch (spine, tap trees, gates and gate trees) is deeper than the tiles' own
# trees, so its points land well after the tiles when clock_top_buffer hangs on the same
# leaf of the root tree as the tile pins. clock_top_buffer is moved up the root tree by
# about that lead, so the tiles' own insertion becomes the target and the top's points
# reach it with no delay buffers.
set tile_last -1e9
set top_centres {}
dict for {point entry} $points {
  lassign [point_window $windows [lindex $entry 1]] first last
  if {[lindex $entry 2] eq "tile"} {
    set tile_last [expr {max($tile_last, ($first + $last) / 2.0)}]
  } else {
    lappend top_centres [expr {($first + $last) / 2.0}]
  }
}
set top_centres [lsort -real $top_centres]
set lead [expr {[lindex $top_centres [expr {[llength $top_centres] / 2}]] - $tile_last}]
set tap_term [[$block findInst clock_top_buffer] findITerm A]
set here [pin_arrival clock_top_buffer/A]
set tap_net [$tap_term getNet]
set tap_advance 0.0
set net $tap_net
while {$lead > $half_step} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set upstream [[[$driver getInst] findITerm A] getNet]
  set advance [expr {$here - [pin_arrival [[$driver getInst] getName]/A]}]
  if {$advance > $lead + $half_step} break
  set tap_net $upstream
  set tap_advance $advance
  set net $upstream
}
puts [format "balance: top branch %.1f ps behind the latest tile, clock_top_buffer moved %.1f ps up to %s" \
  $lead $tap_advance [$tap_net getName]]
if {$tap_net ne [$tap_term getNet]} {
  $tap_term disconnect
  $tap_term connect $tap_net
  set windows [sink_windows $tile_early $tile_late]
}

# BALANCE ROUNDS
# The target is fixed from the first round: the later of the latest tile's centre and the
# median centre of the top's points. Early points are delayed and late ones moved up the
# tree, each by one step a round, until every centre lies within 0.6 of a step of the
# target, so a buffer never overshoots by more than it corrects.
set added 0
set advanced 0
for {set round 0} {$round < 24} {incr round} {
  if {$round > 0} { set windows [sink_windows $tile_early $tile_late] }

  set tile_target -1e9
  set top_centres {}
  set early 1e9
  set late -1e9
  dict for {point entry} $points {
    lassign [point_window $windows [lindex $entry 1]] first last
    if {$first >= 1e9} { error "balance: no arrival behind $point" }
    set centre [expr {($first + $last) / 2.0}]
    dict set centres $point $centre
    if {[lindex $entry 2] eq "tile"} {
      set tile_target [expr {max($tile_target, $centre)}]
    } else {
      lappend top_centres $centre
    }
    if {$first < $early} { set early $first; set earliest $point }
    if {$last > $late} { set late $last; set latest $point }
  }
  if {$round == 0} {
    set top_centres [lsort -real $top_centres]
    set target [expr {max($tile_target, [lindex $top_centres [expr {[llength $top_centres] / 2}]])}]
  }

  set moved 0
  dict for {point entry} $points {
    lassign $entry term sinks kind
    set offset [expr {[dict get $centres $point] - $target}]
    if {$offset < -$half_step} {
      delay_pin $term $added
      incr added
      incr moved
    } elseif {$offset > $half_step && $kind ne "tile" && [advance_pin $term]} {
      incr advanced
      incr moved
    } elseif {$offset > $half_step} {
      puts [format "balance: %s lies %.1f ps late and cannot move up" $point $offset]
    }
  }
  puts [format "balance: round %d, target %.1f ps, sinks %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s, %d moved" \
    $round $target $early $late [expr {$late - $early}] $earliest $latest $moved]
  if {$moved == 0} break
}
if {$moved > 0} { error "balance: no balance after $round rounds" }

# FINAL WINDOWS
set windows [sink_windows $tile_early $tile_late]
dict for {point entry} $points {
  lassign [point_window $windows [lindex $entry 1]] first last
  puts [format "balance: %-48s %-4s %4d sinks %7.1f to %7.1f ps" $point [lindex $entry 2] \
    [llength [lindex $entry 1]] $first $last]
}
puts "balance: $added buffers added, $advanced pins moved up a level"

# EMPTY BUFFERS
# A pin moved up a level leaves its old buffer without load where it was the only one
# (three in runs/024, among them a leaf buffer of the spine). Such a buffer toggles for
# nothing and its net has no wire to extract, so it is removed, and so is its driver where
# that empties it in turn.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set empty {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} { lappend empty $inst }
  }
  if {![llength $empty]} break
  foreach inst $empty {
    set net [[$inst findITerm Y] getNet]
    puts "balance: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "balance: $removed clock buffers without load removed"
