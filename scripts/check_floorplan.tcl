source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "floorplan check: FAIL $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 2.0) > 0.2} { fail [format "aspect ratio %.2f, not about 2:1" $aspect] }

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set stat [open $::env(SYNTH_STAT)]
regexp {Chip area for module '\\[^']+': ([0-9.]+)} [read $stat] -> synthesized_area
close $stat
set utilization [expr {100.0 * $synthesized_area / $core_area}]
if {abs($utilization - 52.0) > 3.0} { fail [format "starting utilization %.1f%%, not 52%% +/- 3" $utilization] }
puts [format "floorplan check: die %.2f x %.2f um, aspect %.2f, starting utilization %.1f%%" $die_width $die_height $aspect $utilization]

# PINS BY SIDE
set rules {
  clk_core       west  {M4 M6}
  iq_*           west  {M4 M6}
  tbl_*          west  {M4 M6}
  dwa_*          west  {M4 M6}
  cell_code*     east  {M4 M6}
  rst_core_n     north {M5}
  scan_enable    north {M5}
  scan_in*       north {M5}
  scan_out*      south {M5}
}
set tolerance 0.3
set code_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side inside
  if {$x < $tolerance} { set side west }
  if {$x > $die_width - $tolerance} { set side east }
  if {$y < $tolerance} { set side south }
  if {$y > $die_height - $tolerance} { set side north }

  set expected ""
  foreach {pattern edge layers} $rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    fail "$name has no rule"
  } elseif {$side ne $expected} {
    fail "$name is on the $side side, not $expected"
  } elseif {$layer ni $layers} {
    fail "$name is on $layer, not [join $layers { or }]"
  }
  if {$name eq "clk_core" && abs($y - $die_height / 2.0) > 1.0} {
    fail [format "clk_core at y %.2f, not at mid height %.2f" $y [expr {$die_height / 2.0}]]
  }
  if {[regexp {^cell_code\[(\d+)\]$} $name -> bit]} { lappend code_pins [list $bit $y] }
}

# Bit 0 at the north end, each later bit further south.
set previous ""
foreach entry [lsort -integer -index 0 $code_pins] {
  lassign $entry bit y
  if {$previous ne "" && $y >= $previous} { fail "cell_code\[$bit\] is not south of cell_code\[[expr {$bit - 1}]\]" }
  set previous $y
}
puts "floorplan check: [llength $code_pins] cell_code pins checked for order"

# ROUTING LAYERS AND SUPPLY PINS
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne "M6"} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6" }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      fail "[$net getName] is routed above $::env(MAX_ROUTING_LAYER)"
      break
    }
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no $net_name pin"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  if {![llength $layers] || [lsort -unique $layers] ne "M6"} { fail "$net_name pins on [lsort -unique $layers], not M6 only" }
}

# SCAN FLOPS
proc through_buffers {net} {
  # Follow a net back through buffers to the net that the port or a flop drives.
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set enable_net [[$block findBTerm scan_enable] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [string match ICG* $master]} continue
  if {![string match SDFH* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [through_buffers $enable] ne $enable_net} {
    fail "[$inst getName] SE is not driven from scan_enable"
  }
  dict set flops [$inst getName] 0
}
puts "floorplan check: [dict size $flops] scan flops"

# SCAN CHAINS
# Walk each chain forward from its input through buffers, SI and QN, to its output.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc next_flop {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
  }
  return 0
}

set chains $::env(CHAINS)
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set first_y ""
  set last_y ""
  while {$net ne "NULL"} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    set name [$flop getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fail "chain $chain meets $name twice or outside the scan flops"
      break
    }
    dict set flops $name 1
    incr length
    set y [microns [lindex [$flop getLocation] 1]]
    if {$first_y eq ""} { set first_y $y }
    set last_y $y
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$length && $first_y < $last_y} { fail "chain $chain runs south to north" }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $flops { if {!$seen} { incr unchained } }
if {$unchained} { fail "$unchained scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are unbalanced"
}
puts "floorplan check: chain lengths $lengths"

# MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcg_tile" && [$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
