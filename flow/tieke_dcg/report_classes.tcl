# TOP PATHS BY CLASS
# Worst setup slack at SS of each class of top path, with the number of its endpoints
# within 20 ps of that worst, on placement or global-route parasitics. The I/Q inputs
# also get their worst hold at FF, since their hold cells cost the input setup budget.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# After the tree the port budgets follow its mean arrival, as in the flow's POST_CTS_TCL.
set tree_built [expr {$::env(REPORT_PARASITICS) eq "global_route"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc pins_of {patterns direction} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Each class: name, -from or -to, cell patterns or ports
set classes {
  {dwa_prefix      to   {u_dwa.u_slot_*.prefix_*}}
  {dwa_start       to   {u_dwa.u_slot_*.lane_start*}}
  {dwa_loop        to   {u_dwa.u_slot_*.running_pointer* u_dwa.u_slot_*.group_total*}}
  {table_readback  to   {u_table_engine.fetched_word* u_table_*.read_word*}}
  {table_command   to   {u_table_*.addr_held* u_table_*.wdata_held* u_table_*.access_held* u_table_*.write_held*}}
  {lane_table      sram {u_table_*.u_ram}}
  {iq_inputs       port {iq_i* iq_q*}}
  {cell_outputs    port {cell_code*}}
}

set worst_pins {}
set report [open $::env(REPORT_OUT) w]
puts $report [format "%-16s %9s %6s  %s" class "setup_ps" "near" "worst endpoint"]
foreach entry $classes {
  lassign $entry name kind patterns
  switch $kind {
    to   { set arguments [list -to [pins_of $patterns input]] }
    from { set arguments [list -from [get_cells $patterns]] }
    sram { set arguments [list -from [get_cells $patterns] -to [get_pins u_tile_*/tbl_coef*]] }
    port {
      set ports [get_ports $patterns]
      set arguments [expr {[get_property [lindex $ports 0] direction] eq "input" ? [list -from $ports] : [list -to $ports]}]
    }
  }
  if {[llength [lindex $arguments 1]] == 0} {
    puts $report [format "%-16s %9s %6s  %s" $name - - "no such cells"]
    continue
  }
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report [format "%-16s %9s %6s  %s" $name - - "no constrained path"]
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set near 0
  foreach path $paths {
    if {[get_property $path slack] <= $worst + 20.0} { incr near }
  }
  set endpoint [get_property [lindex $paths 0] endpoint]
  puts $report [format "%-16s %9.1f %6d  %s" $name $worst $near [get_full_name $endpoint]]
  lappend worst_pins $name $endpoint
}

# Worst endpoints of every class together
puts $report "worst 20 endpoints:"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "  %9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set hold [find_timing_paths -path_delay min -corner fast -from [get_ports {iq_i* iq_q*}] -group_path_count 1]
if {[llength $hold]} {
  puts $report [format "%-16s %9.1f %6s  %s" iq_inputs_hold [get_property [lindex $hold 0] slack] - \
    [get_full_name [get_property [lindex $hold 0] endpoint]]]
}
close $report

# Worst path of each class in full
set paths_file [file rootname $::env(REPORT_OUT)]_paths.txt
file delete $paths_file
foreach {name endpoint} $worst_pins {
  exec echo "CLASS $name" >> $paths_file
  report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
puts "classes: [exec cat $::env(REPORT_OUT)]"
