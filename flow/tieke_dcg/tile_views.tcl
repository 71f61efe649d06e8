source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "tile views: load exactly one corner, not '$corner'"
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# VIEW CONSTRAINTS
# write_timing_model would count the clock port's driving cell into every arc, so
# set_driving_cell is skipped while the tile's SDC is read.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell

# PARASITICS AND CLOCKS
# A placed tile has no tree yet, so its clock stays ideal and the model has no insertion delay.
set stem [file rootname [file tail $::env(VIEW_DB)]]
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[scan $stem %d stage] == 1 && $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design $::env(DESIGN_NAME)
set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -scene $corner -library_name ${design}_$suffix $view_dir/${design}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "tile views: $corner view of $stem written to $view_dir"
