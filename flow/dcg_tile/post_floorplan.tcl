source $::env(FLOW_COMMON)/scan.tcl

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
}

# FIGURES BEFORE SCAN
set core [[ord::get_db_block] getCoreArea]
puts [format "floorplan: core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "floorplan: synthesized cells %.1f um2 in %.1f um2 of core, %.1f%%" {*}[core_utilization]]

# SCAN FLOPS
scan_swap_flops scan_enable
puts [format "floorplan: with scan flops %.1f um2 in %.1f um2 of core, %.1f%%" {*}[core_utilization]]
