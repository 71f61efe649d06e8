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
set stem [file rootname [file tail $::env(VIEW_DB)]]
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set propagated [expr {[scan $stem %d stage] == 1 && $stage >= 4}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design $::env(DESIGN_NAME)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set lib_file $view_dir/${design}_$suffix.lib
write_timing_model -scene $corner -library_name ${design}_$suffix $lib_file

# Without a tree, write_timing_model still gives the unbuffered clock net's delay as the
# insertion delay (870 ps at SS), and an ideal clock at the top then takes it off every
# arc. The arcs were timed with the ideal clock, so the tree paths are set to zero.
if {!$propagated} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set pattern {(timing_type : (?:max|min)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-0-9.]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-0-9.]+}
  if {[regsub -all $pattern $text {\10.00000\20.00000} text] != 2} {
    error "tile views: clock tree paths not found in $lib_file"
  }
  set out [open $lib_file w]
  puts -nonewline $out $text
  close $out
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "tile views: $corner view of $stem written to $view_dir"
