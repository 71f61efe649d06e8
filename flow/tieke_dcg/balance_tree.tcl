# CLOCK TREE TRIM
# The tree builder balances each clock gate's input against the tiles' insertion delay but
# not the gate and the small tree behind it, so the gated registers land up to 90 ps after
# the tiles' registers. The early groups are delayed here, one buffer at a time in front
# of a tile's clock pin or a clock gate, until the spread over the tiles' and the top's
# registers and the SRAMs fits the skew target. Removing delay buffers from the late
# branches does not work, because the same leaves also clock the tiles.
# Arrivals are at SS, midway between early and late.
set trim_target_ps 85.0
set trim_step_ps 20.0
set trim_buffer BUFx12f_ASAP7_75t_L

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
  error "trim: no clock tree path in the tile's Liberty view"
}
puts [format "trim: tile internal insertion %.1f to %.1f ps" $tile_early $tile_late]

# {pin {early late}} in ps for every clk_core sink, the tiles' registers included
proc sink_windows {tile_early tile_late} {
  estimate_parasitics -placement
  set windows {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk_core] {
    if {![dict exists $corners slow]} continue
    set time [expr {[dict get $corners slow] * 1e12}]
    set name [sta::get_full_name $pin]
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

# Delay one clock pin by a buffer of its own
proc delay_pin {term index master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] trim_clock_buffer_$index]
  set net [odb::dbNet_create $block trim_clock_$index]
  $net setSigType CLOCK
  set source [$term getNet]
  $term disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $term connect $net
  set box [$term getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Candidate points: each tile's clock pin and each clock gate on clk_core
set block [ord::get_db_block]
set points {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dcg_tile"} {
    set term [$inst findITerm clk_core]
    dict set points [$inst getName] [list $term [list "[$inst getName]/clk_core"]]
  } elseif {[string match ICG* $master]} {
    set term [$inst findITerm CLK]
    dict set points [$inst getName] [list $term [sinks_behind [[$inst findITerm GCLK] getNet]]]
  }
}

set added 0
for {set round 0} {$round < 12} {incr round} {
  set windows [sink_windows $tile_early $tile_late]
  set early 1e9
  set late -1e9
  dict for {name window} $windows {
    lassign $window first last
    if {$first < $early} { set early $first; set earliest $name }
    if {$last > $late} { set late $last; set latest $name }
  }
  puts [format "trim: round %d, sinks %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
    $round $early $late [expr {$late - $early}] $earliest $latest]
  if {$late - $early <= $trim_target_ps} break

  set moved 0
  dict for {point entry} $points {
    lassign $entry term sinks
    set first 1e9
    set last -1e9
    foreach sink $sinks {
      if {![dict exists $windows $sink]} continue
      lassign [dict get $windows $sink] sink_first sink_last
      set first [expr {min($first, $sink_first)}]
      set last [expr {max($last, $sink_last)}]
    }
    if {$first >= $late - $trim_target_ps || $last + $trim_step_ps > $late} continue
    delay_pin $term $added $trim_buffer
    incr added
    incr moved
  }
  if {$moved == 0} {
    puts "trim: no clock pin can be delayed without passing the latest sink"
    break
  }
}
puts "trim: $added buffers added"
