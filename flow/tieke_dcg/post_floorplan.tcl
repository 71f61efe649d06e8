source $::env(FLOW_COMMON)/scan.tcl

# SCAN FLOPS
# scan_swap_flops swaps every flop and then stops at the first sequential master without a
# scan twin, which at the top is an SRAM. The check is therefore repeated here with the
# macros left out.
if {[catch {scan_swap_flops scan_enable} message]} {
  if {![regexp {\(fakeram_256x64\) has no scan twin} $message]} { error $message }
}
set unswapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr unswapped
  }
}
if {$unswapped} { error "scan: $unswapped registers left out of the chains" }
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan: $scan_flops scan flops"

# CONSTRAINTS
# Destroying the flops leaves every exception that names them with an empty -from or -to,
# and the SDC written after the floorplan then fails to read (STA-0560). The canonical
# SDC is therefore read afresh.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
