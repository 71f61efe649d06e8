source $::env(TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# TILES
# All tiles are R0, so every lane has the same pin order.
for {set lane 0} {$lane < $::plan_lanes} {incr lane} {
  if {[$block findInst u_tile_$lane] eq "NULL"} { error "floorplan: no u_tile_$lane" }
  place_macro -macro_name u_tile_$lane -location [plan_tile_origin $lane] -orientation R0
}

# SRAMS
# The SRAM's pins are all on its west edge, so MY turns them east to face the tile.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {^u_table_(\d+)\.u_ram$} [$inst getName] -> lane]} {
    error "floorplan: unexpected SRAM [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [plan_sram_origin $lane] -orientation MY
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "floorplan: %-16s %-3s %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# PIN HELPERS
proc port_names {pattern} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {![llength $names]} { error "floorplan: no port matches $pattern" }
  return $names
}

proc edge_pin {name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  switch $edge {
    west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.240 0.024} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list $width $position] -pin_size {0.240 0.024} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $position $height] -pin_size {0.024 0.240} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.240} -force_to_die_boundary }
  }
}

proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    edge_pin $name $edge [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    set position [expr {$position + $step}]
  }
}

proc tile_pin_center {lane pin} {
  set iterm [[[ord::get_db_block] findInst u_tile_$lane] findITerm $pin]
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# EAST EDGE
# Each cell_code pin sits level with the tile pin that drives it, so lane bit b of lane l
# runs straight east across the port-buffer strip.
set code_width 272
foreach name [port_names cell_code*] {
  regexp {\[(\d+)\]} $name -> bit
  set lane [expr {$bit / $code_width}]
  lassign [tile_pin_center $lane "cell_code\[[expr {$bit % $code_width}]\]"] x y
  edge_pin $name east $y
}

# WEST EDGE
# Samples sit beside the north half of their tile, where the tile takes them.
set sample_width 16
for {set lane 0} {$lane < $::plan_lanes} {incr lane} {
  set names {}
  foreach port {iq_q iq_i} {
    for {set bit 0} {$bit < $sample_width} {incr bit} {
      lappend names "$port\[[expr {$lane * $sample_width + $bit}]\]"
    }
  }
  lassign [plan_master_size dcg_tile] tile_width tile_height
  lassign [plan_tile_origin $lane] tile_x tile_y
  spread_pins $names west [expr {$tile_y + $tile_height / 2.0 + 1.0}] [expr {$tile_y + $tile_height - 1.0}]
}
spread_pins [port_names clk_core] west [expr {$die_height / 2.0}] [expr {$die_height / 2.0}]

# NORTH EDGE
# Chains 0 to 7 enter tile 0 straight below their pins. The register port and the other
# control pins take the west strip.
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [tile_pin_center 0 "scan_in\[$chain\]"] x y
  edge_pin "scan_in\[$chain\]" north $x
}
lassign [plan_tile_origin 0] tile_x tile_y
set north_names [concat [port_names clk_csr] [port_names rst_csr_n] [port_names csr_req] [port_names csr_write] \
  [port_names csr_addr*] [port_names csr_wdata*] [port_names csr_ack] [port_names csr_error] [port_names csr_rdata*] \
  [port_names {scan_in[8]}] [port_names rst_core_n] [port_names scan_mode] [port_names scan_enable]]
spread_pins $north_names north [expr {$::plan_margin + 1.0}] [expr {$tile_x - 1.0}]

# SOUTH EDGE
spread_pins [port_names scan_out*] south [expr {$::plan_margin + 1.0}] [expr {$tile_x - 1.0}]

puts [format "floorplan: die %.3f x %.3f um, %d ports placed" $die_width $die_height [llength [get_ports *]]]
