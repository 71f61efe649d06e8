source $::env(TOP_FLOW)/plan.tcl

# DIE FROM THE TILE COLUMN
lassign [plan_master_size dcg_tile] tile_width tile_height
lassign [plan_master_size fakeram_256x64] sram_width sram_height
set pitch [plan_tile_pitch]
set column [expr {$::plan_lanes * $tile_height + ($::plan_lanes - 1) * ($pitch - $tile_height)}]
set south [plan_snap_up [expr {$::plan_margin + $::plan_south_band}] $::plan_y_grid]
set die_height [plan_snap_up [expr {$south + $column + $::plan_north_band + $::plan_margin}] $::plan_y_grid]
set die_width [plan_snap_up [expr {$die_height / $::plan_aspect}] $::plan_x_grid]

# SYNTHESIZED TOP LOGIC
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The top logic sits between the SRAMs and the tiles. The die widens if the logic would
# fill more than half of that band.
proc logic_band {die_width die_height tile_width sram_width} {
  set band_width [expr {$die_width - 2 * $::plan_margin - $::plan_east_strip - $tile_width - $sram_width}]
  return [list $band_width [expr {$band_width * ($die_height - 2 * $::plan_margin)}]]
}
lassign [logic_band $die_width $die_height $tile_width $sram_width] band_width band_area
if {$cell_area > 0.5 * $band_area} {
  set die_width [plan_snap_up [expr {$die_width + ($cell_area / 0.5 - $band_area) / ($die_height - 2 * $::plan_margin)}] $::plan_x_grid]
  lassign [logic_band $die_width $die_height $tile_width $sram_width] band_width band_area
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::plan_margin $::plan_margin \
  [expr {$die_width - $::plan_margin}] [expr {$die_height - $::plan_margin}]]

puts [format "outline: tile %.3f x %.3f um, SRAM %.3f x %.3f um" $tile_width $tile_height $sram_width $sram_height]
puts [format "outline: tile pitch %.2f um, channel %.2f um, column %.2f um" $pitch [expr {$pitch - $tile_height}] $column]
puts [format "outline: die %.3f x %.3f um, aspect %.2f:1" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "outline: logic band %.2f um wide, %.0f um2" $band_width $band_area]
puts [format "outline: top logic %.1f um2, %.1f%% of the band" $cell_area [expr {100.0 * $cell_area / $band_area}]]
