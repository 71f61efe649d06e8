# MODE SDC FOR HAND-OFF
# The mode SDCs place the port budgets at the mean register clock arrival through a procedure
# of the sign-off tool, so the hand-off copy is written from a session that has read them
# on the final layout, with each reference pin resolved.
read_db $::env(VIEW_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp -digits 3 $::env(MODE_OUT)
