# TIMING VIEW AT ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded
# the fast view gets the slow clock-to-output and hides hold misses at the top.
read_db $::env(VIEW_DB)
set libs $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES)
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
