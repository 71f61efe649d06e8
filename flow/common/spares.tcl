# SPARE CELL ISLANDS
# Spare cells are made after global placement and fixed after legalization. Every spare is
# named spare_<island>_<kind>_<index>, or spare_<island>_<domain>_<kind>_<index> for the
# register pair of one clock domain, and that prefix is the one list that the threshold
# swap, the repairs and buffer removal skip. The kinds and masters are in spare_mix.csv.

set ::spare_mix_file [file join [file dirname [info script]] spare_mix.csv]
set ::spare_row_um 0.27
set ::spare_island_width_um 3.3

proc spare_mix {} {
  set handle [open $::spare_mix_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set mix {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] kind master count role inputs
    lappend mix [dict create kind $kind master $master count $count role $role inputs $inputs]
  }
  return $mix
}

proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
  }
  return $spares
}

proc spare_is_register {master} {
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc spare_center_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc spare_clock_domain {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} { set term [$inst findITerm clk] }
  if {$term eq "NULL"} { return "" }
  set net [$term getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Registers of the level with their domain and centre, spares left out
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![spare_is_register [$inst getMaster]]} continue
    lassign [spare_center_um $inst] x y
    lappend registers [list $inst [spare_clock_domain $inst] $x $y]
  }
  return $registers
}

proc spare_centroid {registers} {
  if {![llength $registers]} { error "spares: an island serves no register" }
  set x 0.0
  set y 0.0
  foreach entry $registers {
    set x [expr {$x + [lindex $entry 2]}]
    set y [expr {$y + [lindex $entry 3]}]
  }
  return [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
}

# RESET NETS
# The nets behind a reset synchronizer's last flop, through buffers and inverters, by
# polarity: in_reset is high while the domain is in reset, reset is its complement
# (the synchronized low-active reset). The flop has only QN, so QN is in_reset.
proc spare_reset_nets {flop_pattern} {
  set source ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $flop_pattern [$inst getName]]} {
      if {$source ne ""} { error "spares: $flop_pattern matches more than one register" }
      set source $inst
    }
  }
  if {$source eq ""} { error "spares: no reset register matches $flop_pattern" }
  set nets [dict create in_reset {} reset {}]
  set pending [list [list [[$source findITerm QN] getNet] in_reset]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net polarity
    set pending [lrange $pending 1 end]
    dict lappend nets $polarity $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match spare_* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next $polarity
      } elseif {[regexp {^INV} $master]} {
        set next [expr {$polarity eq "reset" ? "in_reset" : "reset"}]
      } else {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $next] }
    }
  }
  return [dict create source [$source getName] in_reset [dict get $nets in_reset] reset [dict get $nets reset]]
}

# The net of one polarity with a pin nearest to a point
proc spare_nearest_net {nets x y} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    foreach term [$net getITerms] {
      lassign [spare_center_um [$term getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} { error "spares: no reset net of the needed polarity" }
  return $best
}

# FREE SPOTS
# Placed cell area in 1 um bins, and the bins that an island must keep clear of.
proc spare_area_bins {} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [spare_center_um $inst] x y
    set key "[expr {int(floor($x))}],[expr {int(floor($y))}]"
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[dict exists $bins $key]} { set area [expr {$area + [dict get $bins $key]}] }
    dict set bins $key $area
  }
  return $bins
}

proc spare_mark_boxes {boxes margin_um {marked {}}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {int(floor($x0 - $margin_um))}]} {$x <= int(floor($x1 + $margin_um))} {incr x} {
      for {set y [expr {int(floor($y0 - $margin_um))}]} {$y <= int(floor($y1 + $margin_um))} {incr y} {
        dict set marked "$x,$y" 1
      }
    }
  }
  return $marked
}

proc spare_inst_box_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Cells on the given timing paths. Path objects last only until the next timing update,
# so their cells are read at once.
proc spare_path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash < 0} continue
      dict set cells [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend boxes [spare_inst_box_um $inst] }
  }
  return $boxes
}

# Cells of the worst setup paths in func, with scan_enable held at 0 as in that mode. The
# flow SDC leaves it free, and its paths to every scan enable pin would fill the list.
proc spare_worst_cells {endpoint_count args} {
  set_case_analysis 0 [get_ports scan_enable]
  set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  set boxes [spare_path_cells $paths]
  puts [format "spares: %d worst paths down to %.1f ps, %d cells kept clear" [llength $paths] \
    [get_property [lindex $paths end] slack] [llength $boxes]]
  unset_case_analysis [get_ports scan_enable]
  return $boxes
}

# The clear spot nearest to a seed with the least placed area around it. The island must
# stay inside the core less an edge margin, off the blocked boxes, and off the kept bins.
proc spare_find_spot {seed_x seed_y height_um area_bins kept blocked_boxes search_um edge_um} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [expr {[ord::dbu_to_microns [$core xMin]] + $edge_um}]
  set core_y0 [expr {[ord::dbu_to_microns [$core yMin]] + $edge_um}]
  set core_x1 [expr {[ord::dbu_to_microns [$core xMax]] - $edge_um}]
  set core_y1 [expr {[ord::dbu_to_microns [$core yMax]] - $edge_um}]
  set width $::spare_island_width_um
  set best ""
  set best_score 1e9
  for {set dx -$search_um} {$dx <= $search_um} {set dx [expr {$dx + 0.5}]} {
    for {set dy -$search_um} {$dy <= $search_um} {set dy [expr {$dy + 0.54}]} {
      set x0 [expr {$seed_x + $dx - $width / 2}]
      set y0 [expr {$seed_y + $dy - $height_um / 2}]
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $height_um}]
      if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} continue
      set clear 1
      foreach box $blocked_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { set clear 0; break }
      }
      if {!$clear} continue
      set area 0.0
      for {set x [expr {int(floor($x0 - 1))}]} {$x <= int(floor($x1 + 1))} {incr x} {
        for {set y [expr {int(floor($y0 - 1))}]} {$y <= int(floor($y1 + 1))} {incr y} {
          if {[dict exists $kept "$x,$y"]} { set clear 0 }
          if {[dict exists $area_bins "$x,$y"]} { set area [expr {$area + [dict get $area_bins "$x,$y"]}] }
        }
      }
      if {!$clear} continue
      set density [expr {$area / (($width + 2) * ($height_um + 2))}]
      set score [expr {$density + 0.05 * (abs($dx) + abs($dy))}]
      if {$score < $best_score} {
        set best_score $score
        set best [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $density]
      }
    }
  }
  return $best
}

# The search widens in steps until it finds a spot, and the island's box then blocks the
# islands that follow, so no two islands merge.
proc spare_place_island {seed_x seed_y height_um area_bins kept blocked_name radii edge_um} {
  upvar 1 $blocked_name blocked
  foreach radius $radii {
    set spot [spare_find_spot $seed_x $seed_y $height_um $area_bins $kept $blocked $radius $edge_um]
    if {$spot eq ""} continue
    lassign $spot x y
    set half [expr {$::spare_island_width_um / 2 + 3.0}]
    lappend blocked [list [expr {$x - $half}] [expr {$y - $height_um / 2 - 3.0}] [expr {$x + $half}] [expr {$y + $height_um / 2 + 3.0}]]
    return [list {*}$spot $radius]
  }
  error [format "spares: no clear spot within %.0f um of %.1f %.1f um" [lindex $radii end] $seed_x $seed_y]
}

# ISLAND
# pairs: list of {domain clock_net reset_nets}, one register pair for each. The cells are
# laid in rows from the spot's lower left; detailed placement legalizes them.
proc spare_island {name x y pairs} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_net [spare_scan_enable_net]
  set cells {}

  # Ties
  set ties [dict create]
  foreach entry [spare_mix] {
    if {[dict get $entry role] ne "tie"} continue
    set kind [dict get $entry kind]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $entry master]] spare_${name}_${kind}_0]
    set net [odb::dbNet_create $block spare_${name}_${kind}]
    [lindex [spare_signal_terms $inst out] 0] connect $net
    dict set ties $kind $net
    lappend cells $inst
  }

  # Register pairs
  foreach pair $pairs {
    lassign $pair domain clock_net reset_nets
    set stem spare_${name}_${domain}
    set in_reset [spare_nearest_net [dict get $reset_nets in_reset] $x $y]
    set reset [spare_nearest_net [dict get $reset_nets reset] $x $y]
    set masters [dict create]
    foreach entry [spare_mix] { dict set masters [dict get $entry kind] [$db findMaster [dict get $entry master]] }

    set gate [odb::dbInst_create $block [dict get $masters gate] ${stem}_gate_0]
    set gated [odb::dbNet_create $block ${stem}_clock]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $in_reset
    [$gate findITerm SE] connect $scan_net
    [$gate findITerm GCLK] connect $gated
    lappend cells $gate

    for {set index 0} {$index < 2} {incr index} {
      set and [odb::dbInst_create $block [dict get $masters reset_and] ${stem}_reset_and_$index]
      set flop [odb::dbInst_create $block [dict get $masters flop] ${stem}_flop_$index]
      set data [odb::dbNet_create $block ${stem}_data_$index]
      [$and findITerm A] connect $reset
      [$and findITerm B] connect [dict get $ties tie_low]
      [$and findITerm Y] connect $data
      [$flop findITerm D] connect $data
      [$flop findITerm CLK] connect $gated
      [$flop findITerm SE] connect $scan_net
      lappend cells $and $flop
    }
  }

  # Free gates, inputs on a tie, outputs open
  set free {}
  foreach entry [spare_mix] {
    if {[dict get $entry role] ne "free"} continue
    set master [$db findMaster [dict get $entry master]]
    for {set index 0} {$index < [dict get $entry count]} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_[dict get $entry kind]_$index]
      foreach term [spare_signal_terms $inst in] { $term connect [dict get $ties [dict get $entry inputs]] }
      lappend cells $inst
      lappend free $inst
    }
  }
  # Supplies first, since global_connect passes by dont_touch cells.
  global_connect
  foreach and [lsearch -all -inline -glob [lmap inst $cells {$inst getName}] *_reset_and_*] {
    [$block findInst $and] setDoNotTouch 1
  }
  foreach kind {tie_high tie_low} { [$block findInst spare_${name}_${kind}_0] setDoNotTouch 1 }
  foreach inst $free { $inst setDoNotTouch 1 }

  # Rows of at most the island's width, centred on the spot
  set rows [expr {int(ceil([spare_cells_width $cells] / $::spare_island_width_um)) + 1}]
  set height [expr {$rows * $::spare_row_um}]
  set cursor_x [expr {$x - $::spare_island_width_um / 2}]
  set cursor_y [expr {$y - $height / 2}]
  set row_x $cursor_x
  foreach inst $cells {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$row_x + $width > $cursor_x + $::spare_island_width_um} {
      set row_x $cursor_x
      set cursor_y [expr {$cursor_y + $::spare_row_um}]
    }
    $inst setLocation [ord::microns_to_dbu $row_x] [ord::microns_to_dbu $cursor_y]
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + $width}]
  }
  return $cells
}

# The scan enable net behind the port buffer, so the port keeps its buffer as its only
# load (the top's scan enable tree is rebuilt from that buffer before the clock tree).
proc spare_scan_enable_net {} {
  set net [[[ord::get_db_block] findBTerm scan_enable] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc spare_signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && [$term isInputSignal]} { lappend terms $term }
    if {$direction eq "out" && [$term isOutputSignal]} { lappend terms $term }
  }
  return $terms
}

proc spare_cells_width {cells} {
  set width 0.0
  foreach inst $cells { set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] }
  return $width
}

proc spare_island_height {pair_count} {
  set width 0.0
  set db [ord::get_db]
  foreach entry [spare_mix] {
    set count [dict get $entry count]
    if {[dict get $entry role] eq "pair"} { set count [expr {$count * $pair_count}] }
    set width [expr {$width + $count * [ord::dbu_to_microns [[$db findMaster [dict get $entry master]] getWidth]]}]
  }
  return [expr {(int(ceil($width / $::spare_island_width_um)) + 1) * $::spare_row_um}]
}

# DISTANCE RULE
# Every register must lie within the limit (Manhattan, centre to island centre) of an
# island with a register pair of its own clock domain.
proc spare_check_distance {islands limit_um} {
  set worst [dict create]
  set misses 0
  foreach entry [spare_registers] {
    lassign $entry inst domain x y
    set nearest 1e9
    foreach island $islands {
      lassign $island name ix iy domains
      if {$domain ni $domains} continue
      set nearest [expr {min($nearest, abs($x - $ix) + abs($y - $iy))}]
    }
    if {![dict exists $worst $domain] || $nearest > [lindex [dict get $worst $domain] 0]} {
      dict set worst $domain [list $nearest [$inst getName]]
    }
    if {$nearest > $limit_um} { incr misses }
  }
  dict for {domain figure} $worst {
    puts [format "spares: %s registers at most %.1f um from an island of their domain (%s)" $domain {*}$figure]
  }
  if {$misses} { error "spares: $misses registers farther than $limit_um um from an island of their domain" }
}

# Spares keep their place from legalization on. The database's FIRM is FIXED in DEF.
proc spare_fix {} {
  set count 0
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "spares: $count spare cells fixed"
}
