# CLOCK LEAVES
# The builder splits a gated tree by sink count, so one leaf of a DWA gate reached
# registers 120 um apart and 74 ps of clock slew at TT. It also leaves some leaf buffers
# at the branch point rather than at their registers: in runs/007 ten DWA leaves of 9 to 16
# registers within 17 um lay 31 to 56 um from their driver, and their far pins had up to
# 61.2 ps at TT. Every leaf whose registers span more than 30 um, or whose farthest
# register lies more than 30 um (Manhattan) from its driver, is cut into runs of at most
# 24 um and 12 registers along its long side, and each run gets a buffer of its own at the
# centre of its registers.
set block [ord::get_db_block]
set leaf_span_um 30.0
set leaf_run_um 24.0
set leaf_run_sinks 12
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ;# at most 12 registers within 24 um
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list $term [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach 0.0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    foreach sink $sinks {
      set reach [expr {max($reach, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
    }
  }
  if {max($width, $height) <= $leaf_span_um && $reach <= $leaf_span_um} continue
  set axis [expr {$height >= $width ? 2 : 1}]
  set runs {}
  set run {}
  foreach sink [lsort -real -index $axis $sinks] {
    if {[llength $run] == $leaf_run_sinks ||
        ([llength $run] > 0 && [lindex $sink $axis] - [lindex $run 0 $axis] > $leaf_run_um)} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  lappend runs $run
  foreach run $runs {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$leaf_buffers]
    set leaf [odb::dbNet_create $block clock_leaf_$leaf_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set x 0.0
    set y 0.0
    foreach sink $run {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf
      set x [expr {$x + [lindex $sink 1] / [llength $run]}]
      set y [expr {$y + [lindex $sink 2] / [llength $run]}]
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
  puts [format "post_cts: %s split into %d runs (%.1f x %.1f um, %.1f um from its driver)" \
    [$net getName] [llength $runs] $width $height $reach]
}
puts "post_cts: $leaf_buffers leaf buffers added"

# SRAM CLOCK PINS
# Each SRAM is clocked from the net that feeds its own table's command gate, which lies
# beside its clock pin. The balance step below delays it to the registers' arrival.
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set sram [[$pin getInst] getName]
  regexp {^u_table_(\d+)\.} $sram -> lane
  set gate [$block findInst u_table_$lane.u_command_gate.u_icg]
  set source [[$gate findITerm CLK] getNet]
  $pin connect $source
  puts "post_cts: $sram clocked from [$source getName]"
}

write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# The balance reads each register's arrival with the sign-off helper that the SDC sources.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/balance_tree.tcl
estimate_parasitics -placement
report_clock_skew -digits 1

# PORT BUDGETS
# Port budgets count from the register nearest the mean clock arrival, which exists only
# once the tree is built and balanced, so the SDC is read again here, after the balance
# and with the wires estimated. Read before them (as up to runs/007), it chose
# u_table_7.access_held, 27 ps after the mean at FF, and the flow saw +18.7 ps of hold on
# the I/Q inputs where sign-off, which reads its parasitics first, saw -7.7 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "post_cts: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# REPAIR
# Setup is repaired with scan_enable held at 0, as in placement, because its fanout
# misses the core period and only has to settle within a shift cycle. Hold is repaired
# with it free, so the scan paths are repaired too.
# Hold is padded with the kit's delay cells (HB*xp67), as in the tile, and a second pass
# pads with buffers where a delay cell would break setup.
set_case_analysis 0 [get_ports scan_enable]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# TREE AND SLACK AFTER REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
