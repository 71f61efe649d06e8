# FLOORPLAN FIGURES
# Every size comes from the tile and SRAM masters and the die, so a new tile abstract moves
# the whole plan. Tile rows snap to 2.16 um, the common pitch of the rows (0.27) and the M4
# tracks (0.048), which keeps every tile's edge pins on the top's tracks.
set ::plan_lanes 8
set ::plan_aspect 3.5          ;# height over width
set ::plan_margin 1.08         ;# die edge to core edge, four rows
set ::plan_channel 10.0        ;# least space between tiles, before snapping
set ::plan_north_band 10.0     ;# register port, resets and scan inputs
set ::plan_south_band 5.0      ;# scan outputs
set ::plan_east_strip 5.0      ;# tile east edge to die edge, for the cell_code port buffers
set ::plan_y_grid 2.16
set ::plan_x_grid 0.432        ;# sites (0.054) and M5 tracks (0.048)

proc plan_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc plan_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "plan: no master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc plan_tile_pitch {} {
  lassign [plan_master_size dcg_tile] width height
  return [plan_snap_up [expr {$height + $::plan_channel}] $::plan_y_grid]
}

# Lower left corner of tile l, with tile 0 at the north end of the column.
proc plan_tile_origin {lane} {
  lassign [plan_master_size dcg_tile] width height
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set x [plan_snap_down [expr {$die_width - $::plan_east_strip - $width}] $::plan_x_grid]
  set south [plan_snap_up [expr {$::plan_margin + $::plan_south_band}] $::plan_y_grid]
  set y [expr {$south + ($::plan_lanes - 1 - $lane) * [plan_tile_pitch]}]
  return [list $x $y]
}

# Lower left corner of SRAM l, centred beside its tile against the west core edge. The
# whole west strip east of the SRAMs is then one band of logic, with the SRAM pins on
# one side and the tile pins on the other.
proc plan_sram_origin {lane} {
  set tile_height [lindex [plan_master_size dcg_tile] 1]
  set height [lindex [plan_master_size fakeram_256x64] 1]
  set tile_y [lindex [plan_tile_origin $lane] 1]
  set x $::plan_margin
  set y [plan_snap_down [expr {$tile_y + ($tile_height - $height) / 2.0}] 0.048]
  return [list $x $y]
}
