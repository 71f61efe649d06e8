# SRAM CLOCK PINS
# Each SRAM is clocked from the net that feeds its own table's command gate, which lies
# beside its clock pin. The gate and the tree behind it take about 90 ps, so three buffers
# in front of the SRAM bring it to the middle of the registers' arrivals.
set block [ord::get_db_block]
set sram_delay_buffers 3
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set sram [[$pin getInst] getName]
  regexp {^u_table_(\d+)\.} $sram -> lane
  set gate [$block findInst u_table_$lane.u_command_gate.u_icg]
  set source [[$gate findITerm CLK] getNet]
  set box [$pin getBBox]
  set driver $source
  for {set index 0} {$index < $sram_delay_buffers} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${lane}_$index]
    set net [odb::dbNet_create $block sram_clock_${lane}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set driver $net
  }
  $pin connect $driver
  puts "post_cts: $sram clocked from [$source getName] through $sram_delay_buffers buffers"
}

# Port budgets count from the mean register clock arrival, which exists only once the
# tree is built, so the SDC is read again here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source $::env(TOP_FLOW)/balance_tree.tcl
estimate_parasitics -placement
report_clock_skew -digits 1

# REPAIR
# Setup is repaired with scan_enable held at 0, as in placement, because its fanout
# misses the core period and only has to settle within a shift cycle. Hold is repaired
# with it free, so the scan paths are repaired too.
set_case_analysis 0 [get_ports scan_enable]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_enable]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

# TREE AND SLACK AFTER REPAIR
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
