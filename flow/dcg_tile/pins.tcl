set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2.0}]
set edge_margin 1.0   ;# keeps pins clear of the corner endcaps
set clock_gap 1.0     ;# free track band around clk_core

proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spread pins evenly from one coordinate to another along an edge, in list order.
proc spread_pins {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 [snap $position 0.012 0.048]] -pin_size {0.240 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width [snap $position 0.012 0.048]] -pin_size {0.240 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list [snap $position 0.012 0.048] $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list [snap $position 0.012 0.048] 0] -pin_size {0.024 0.240} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# WEST EDGE
# The sample and the table address share the north half, the counts, start pointers and
# table word the south half, so the address leaves the tile beside the SRAM's address pins.
spread_pins [ports_matching clk_core] west $middle $middle

set north_half [concat \
  [ports_matching iq_run] [ports_matching iq_live] \
  [ports_matching iq_q*] [ports_matching iq_i*] \
  [ports_matching tbl_read] [ports_matching tbl_addr*]]
spread_pins $north_half west [expr {$middle + $clock_gap}] [expr {$die_height - $edge_margin}]

# The table word rises from bit 0 at the south end, in the order of the SRAM's read pins.
set south_half [concat \
  [ports_matching dwa_start_a*] [ports_matching dwa_start_b*] \
  [ports_matching dwa_count_a*] [ports_matching dwa_count_b*] \
  [lreverse [ports_matching tbl_coef*]]]
spread_pins $south_half west [expr {$middle - $clock_gap}] $edge_margin

# EAST EDGE
# Bit 0 at the north corner, in the DAC array's cell order.
spread_pins [ports_matching cell_code*] east [expr {$die_height - $edge_margin}] $edge_margin

# NORTH AND SOUTH EDGES
# Scan pins sit over the column of their chain, so each chain enters north and leaves south.
set chains 8
set column [expr {$die_width / $chains}]
set first_column [expr {$column / 2.0}]
set last_column [expr {$die_width - $column / 2.0}]
spread_pins [ports_matching scan_in*] north $first_column $last_column
spread_pins [ports_matching scan_out*] south $first_column $last_column
spread_pins [concat [ports_matching rst_core_n] [ports_matching scan_enable]] north \
  [expr {$die_width / 2.0 - $column / 4.0}] [expr {$die_width / 2.0 + $column / 4.0}]

puts [format "pins: die %.2f x %.2f um, %d ports placed" $die_width $die_height [llength [get_ports *]]]
