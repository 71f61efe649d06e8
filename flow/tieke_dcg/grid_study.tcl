# GRID STUDY
# Static drop at the tiles for the top grid with its M8 and M9 straps at each pitch in
# STUDY_PITCHES (pairs of M8 and M9 pitch in um), each tile drawing STUDY_TILE_MW and no
# other cell drawing current. It compares grids on the floorplan; sign-off's ir check on
# the final layout is the figure of record.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STUDY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, so they take M7's sheet resistance.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  if {[[$tech findLayer $layer] getResistance] == 0} { [$tech findLayer $layer] setResistance $m7_ohms }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcg_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 8} { error "grid study: [llength $tiles] tiles, not 8" }

set pdn_file [open $::env(PDN_TCL)]
set pdn_text [read $pdn_file]
close $pdn_file

foreach {m8_pitch m9_pitch} $::env(STUDY_PITCHES) {
  set text $pdn_text
  foreach {layer pitch} [list M8 $m8_pitch M9 $m9_pitch] {
    if {![regsub "(-layer $layer -width \\S+ -spacing \\S+ -pitch )\\S+" $text "\\1$pitch" text]} {
      error "grid study: no $layer strap in $::env(PDN_TCL)"
    }
  }
  pdngen -ripup
  pdngen -reset
  eval $text
  pdngen
  foreach tile $tiles { psm::set_inst_power $tile [sta::cmd_scene] [expr {$::env(STUDY_TILE_MW) * 1e-3}] }

  foreach net {VDD VSS} {
    set csv $::env(STUDY_DIR)/${net}_${m8_pitch}_${m9_pitch}.csv
    analyze_power_grid -net $net -voltage_file $csv
    set worst 0.0
    set source [open $csv]
    gets $source
    while {[gets $source line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      if {[string match u_tile_* $inst]} {
        set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
      }
    }
    close $source
    puts [format "grid study: M8 at %s um, M9 at %s um, %s at the tiles %.1f mV (%.2f%%)" \
      $m8_pitch $m9_pitch $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}]]
  }
}
