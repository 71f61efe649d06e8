# DWA BYPASS PATCH ON THE ROUTED 1.1 TOP
# The logic difference of the patched RTL (build/eco/diff/difference.txt) is built gate by
# gate on the final 1.1 database. New cells go into free sites next to their loads while
# every 1.1 cell is locked, the new flops join the core scan chain of their neighbours,
# and the nets whose connections change lose their wires for the splice route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc eco_error {message} {
  puts "eco patch: FAIL $message"
  exit 1
}

# NAMES
# Database names escape the bus brackets, so instances are looked up by the plain name.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
  if {![dict exists $::instances $name]} { eco_error "no instance $name" }
  return [dict get $::instances $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { eco_error "[$inst getName]/$pin is not connected" }
  return $net
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# LOGIC DIFFERENCE
# The patch below is written for this difference, so any other change stops the stage.
set difference [read [open $::env(ECO_DIFF)]]
set added {}
set changed {}
foreach line [split [string trim $difference] "\n"] {
  switch [lindex $line 0] {
    added_register { lappend added [lindex $line 1] }
    removed_register { eco_error "the patched RTL removes [lindex $line 1]" }
    changed { lappend changed [lindex $line 1] [lrange $line 2 end] }
  }
}
set flag_names {}
for {set edge 1} {$edge <= 11} {incr edge} {
  lappend flag_names "u_dwa.dwa_off_held\[$edge\]\$_SDFF_PN0_"
}
set edge0_name "u_feeder_3.sample_dwa_off\$_SDFF_PN0_"
set bit_name "u_mute_control.dwa_off\$_SDFFE_PN0P_"
set expected_added [lsort [concat $flag_names [list $edge0_name $bit_name]]]
if {[lsort $added] ne $expected_added} { eco_error "added registers [lsort $added]" }
set all_bits {}
for {set bit 0} {$bit < 56} {incr bit} { lappend all_bits $bit }
set expected_changed [dict create \
  lane_start_a $all_bits lane_start_b $all_bits u_dwa.start_a $all_bits u_dwa.start_b $all_bits \
  u_dwa.u_slot_a.lane_start $all_bits u_dwa.u_slot_b.lane_start $all_bits u_csr_regs.read_value {1 5}]
if {[dict size $changed] != [dict size $expected_changed]} { eco_error "changed signals [dict keys $changed]" }
dict for {signal bits} $changed {
  if {![dict exists $expected_changed $signal] || [dict get $expected_changed $signal] ne $bits} {
    eco_error "changed signal $signal bits $bits"
  }
}
puts "eco patch: difference as expected, [llength $added] registers added, start registers and read_value\[1\], \[5\] changed"

# TIMING BEFORE
# Setup at SS into the 112 start registers, on the 1.1 parasitics, decides where the force
# gates may go.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set start_registers {}
foreach slot {a b} {
  for {set bit 0} {$bit < 56} {incr bit} {
    set base "u_dwa.u_slot_$slot.lane_start\[$bit\]"
    set found {}
    foreach suffix {$_SDFF_PP0_ $_SDFF_PN0_} {
      if {[dict exists $instances "$base$suffix"]} { lappend found [dict get $instances "$base$suffix"] }
    }
    if {[llength $found] != 1} { eco_error "start register $base" }
    lappend start_registers [lindex $found 0]
  }
}
set worst_start 1e9
set least_hold 1e9
foreach register $start_registers {
  set pin [get_pins -of_objects [get_cells [$register getName]] -filter "lib_pin_name == D"]
  set worst_start [expr {min($worst_start, [get_property $pin slack_max])}]
  set least_hold [expr {min($least_hold, [get_property $pin slack_min])}]
}
puts [format "eco patch: start registers before, setup at SS %.1f ps, hold at FF %.1f ps (worst of 112 D pins)" \
  $worst_start $least_hold]
# An AND2 in the D path costs about 20 ps at SS, so the force gates go right at the pins.
if {$worst_start < 40.0} { eco_error "start registers have $worst_start ps of setup, too little for a gate in series" }

# CELLS
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set masters [dict create]
foreach name {AND2x2 AND3x1 AND4x1 NOR2x1 NOR3x1 INVx1 AO21x1 AO22x1 BUFx4f BUFx6f} {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} { eco_error "no master $name" }
  dict set masters $name $master
}
set new_insts {}
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { eco_error "net $name exists" }
  touch $net
  return $net
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create $::block [dict get $::masters $master] $name]
  if {$inst eq "NULL"} { eco_error "instance $name exists" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc inst_location {inst} {
  return [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_location $inst] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The net of a buffer tree nearest to a point, so that a new load taps the tree locally
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
}

proc nearest_net {nets location} {
  lassign $location x y
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [inst_location [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc new_flop {name location clock_net} {
  set flop [odb::dbInst_create $::block $::flop_master [escaped $name]]
  if {$flop eq "NULL"} { eco_error "instance $name exists" }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  lappend ::new_insts $flop
  connect $flop CLK $clock_net
  return $flop
}

# EXISTING SIGNALS
set reset_root [pin_net [find_inst "u_core_reset_sync.sync_reset_n\$_DFF_P_"] QN]
set reset_nets [tree_nets $reset_root]
puts "eco patch: core reset (active high) on [llength $reset_nets] nets of its buffer tree"
set access_n [pin_net [find_inst "u_bridge_core.access\$_SDFF_PN0_"] QN]
set write_n [pin_net [find_inst "u_bridge_core.access_write\$_SDFF_PN0_"] QN]
set addr_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend addr_n [pin_net [find_inst "u_bridge_core.access_addr\[$bit\]\$_SDFF_PN0_"] QN]
}
set wdata1_n [pin_net [find_inst "u_bridge_core.access_wdata\[1\]\$_SDFF_PN0_"] QN]
set done_n [pin_net [find_inst "u_table_engine.done\$_SDFF_PN0_"] QN]
set mute_flop [find_inst "u_mute_control.mute\$_SDFFE_PN1P_"]
set mute_clock [pin_net $mute_flop CLK]
set run_flops {}
for {set edge 1} {$edge <= 12} {incr edge} {
  lappend run_flops [find_inst "u_dwa.run_held\[$edge\]\$_SDFF_PN0_"]
}
set feeder_run [find_inst "u_feeder_3.sample_run\$_DFF_P_"]
set feeder_clock [pin_net $feeder_run CLK]

# CTRL.DWA_OFF
# dwa_off <= reset_n & (strobe ? wdata[1] : dwa_off), strobe = access & write & (addr == CTRL),
# on the gated clock of CTRL.MUTE. Flops give QN only, so the mux works on inverted data.
set here [inst_location $mute_flop]
set bit_flop [new_flop $bit_name $here $mute_clock]
set bit_qn [new_net eco_dwa_off_n]
connect $bit_flop QN $bit_qn
set addr_zero [new_net eco_addr_ctrl]
set cell [new_cell AND4x1 eco_addr_ctrl_and $here]
foreach pin {A B C D} net $addr_n { connect $cell $pin $net }
connect $cell Y $addr_zero
set access_write [new_net eco_access_write]
set cell [new_cell NOR2x1 eco_access_write_nor $here]
connect $cell A $access_n
connect $cell B $write_n
connect $cell Y $access_write
set strobe [new_net eco_ctrl_strobe]
set cell [new_cell AND2x2 eco_ctrl_strobe_and $here]
connect $cell A $access_write
connect $cell B $addr_zero
connect $cell Y $strobe
set strobe_n [new_net eco_ctrl_strobe_n]
set cell [new_cell INVx1 eco_ctrl_strobe_inv $here]
connect $cell A $strobe
connect $cell Y $strobe_n
set next_n [new_net eco_dwa_off_next_n]
set cell [new_cell AO22x1 eco_dwa_off_mux $here]
connect $cell A1 $strobe
connect $cell A2 $wdata1_n
connect $cell B1 $strobe_n
connect $cell B2 $bit_qn
connect $cell Y $next_n
set bit_d [new_net eco_dwa_off_d]
set cell [new_cell NOR2x1 eco_dwa_off_reset $here]
connect $cell A [nearest_net $reset_nets $here]
connect $cell B $next_n
connect $cell Y $bit_d
connect $bit_flop D $bit_d

# READ PATH
# response_rdata[1] gains dwa_off on a CTRL read and response_rdata[5] the revision on an
# INFO read, both only where the 1.1 logic loads read_value (access, no table completion,
# a read, out of reset), where the old bit is 0.
set rdata1 [find_inst "u_csr_regs.response_rdata\[1\]\$_SDFFE_PN0P_"]
set rdata5 [find_inst "u_csr_regs.response_rdata\[5\]\$_SDFFE_PN0P_"]
set here [centroid [list $rdata1 $rdata5]]
set read_ok [new_net eco_read_ok]
set cell [new_cell NOR2x1 eco_read_ok_nor $here]
connect $cell A [nearest_net $reset_nets $here]
connect $cell B $access_n
connect $cell Y $read_ok
set ctrl_read [new_net eco_ctrl_read]
set cell [new_cell AND4x1 eco_ctrl_read_and $here]
connect $cell A $read_ok
connect $cell B $done_n
connect $cell C $write_n
connect $cell D $addr_zero
connect $cell Y $ctrl_read
set bit_q [new_net eco_dwa_off_q]
set cell [new_cell INVx1 eco_dwa_off_inv $here]
connect $cell A $bit_qn
connect $cell Y $bit_q
set old_d [pin_net $rdata1 D]
set new_d [new_net eco_rdata1_d]
set cell [new_cell AO21x1 eco_rdata1_or [inst_location $rdata1]]
connect $cell A1 $ctrl_read
connect $cell A2 $bit_q
connect $cell B $old_d
connect $cell Y $new_d
connect $rdata1 D $new_d
set addr_info_low [new_net eco_addr_info_low]
set cell [new_cell AND3x1 eco_addr_info_and $here]
connect $cell A [lindex $addr_n 0]
connect $cell B [lindex $addr_n 1]
connect $cell C [lindex $addr_n 2]
connect $cell Y $addr_info_low
set addr3 [new_net eco_addr3]
set cell [new_cell INVx1 eco_addr3_inv $here]
connect $cell A [lindex $addr_n 3]
connect $cell Y $addr3
set info_read [new_net eco_info_read]
set cell [new_cell AND4x1 eco_info_read_and $here]
connect $cell A $read_ok
connect $cell B $done_n
connect $cell C $write_n
connect $cell D $addr_info_low
connect $cell Y $info_read
set old_d [pin_net $rdata5 D]
set new_d [new_net eco_rdata5_d]
set cell [new_cell AO21x1 eco_rdata5_or [inst_location $rdata5]]
connect $cell A1 $info_read
connect $cell A2 $addr3
connect $cell B $old_d
connect $cell Y $new_d
connect $rdata5 D $new_d

# FLAG PIPELINE
# Edge 0 on the feeder's gated clock beside sample_run, edges 1 to 11 on the run flags'
# gated clock. Each stage is reset_n & previous flag, as NOR2(reset, previous QN).
# CTRL.DWA_OFF lies about 120 um north of feeder 3, so a buffer drives that wire. Without
# it the flop's own QN reached 407 ps of slew at SS, over the 320 ps limit.
set previous_qn [new_net eco_dwa_off_n_far]
set cell [new_cell BUFx4f eco_dwa_off_far_buf [inst_location $bit_flop]]
connect $cell A $bit_qn
connect $cell Y $previous_qn
set flags {}
set here [inst_location $feeder_run]
set flag [new_flop $edge0_name $here $feeder_clock]
lappend flags $flag
set run_centroid [centroid $run_flops]
set run_clock_nets {}
foreach run_flop $run_flops { lappend run_clock_nets [pin_net $run_flop CLK] }
set run_clock_nets [lsort -unique $run_clock_nets]
foreach name $flag_names {
  set flag [new_flop $name $run_centroid [nearest_net $run_clock_nets $run_centroid]]
  lappend flags $flag
}
set stage 0
foreach flag $flags {
  set here [inst_location $flag]
  set flag_qn [new_net eco_dwa_flag_n_$stage]
  connect $flag QN $flag_qn
  set flag_d [new_net eco_dwa_flag_d_$stage]
  set cell [new_cell NOR2x1 eco_dwa_flag_reset_$stage $here]
  connect $cell A [nearest_net $reset_nets $here]
  connect $cell B $previous_qn
  connect $cell Y $flag_d
  connect $flag D $flag_d
  set previous_qn $flag_qn
  incr stage
}
set last_flag [lindex $flags end]

# FORCE GATES
# lane_start <= old D & !flag[11]. Each AND2 sits at its register's D pin. flag[11] fans
# out through one root buffer and a buffer for each lane's fourteen registers.
set root_net [new_net eco_bypass_root]
set cell [new_cell BUFx6f eco_bypass_root_buf [inst_location $last_flag]]
connect $cell A $previous_qn
connect $cell Y $root_net
set by_lane [dict create]
foreach register $start_registers {
  regexp {lane_start\\?\[(\d+)\\?\]} [$register getName] -> bit
  dict lappend by_lane [expr {$bit / 7}] $register
}
set forced 0
dict for {lane registers} $by_lane {
  set lane_net [new_net eco_bypass_lane_$lane]
  set cell [new_cell BUFx4f eco_bypass_lane_buf_$lane [centroid $registers]]
  connect $cell A $root_net
  connect $cell Y $lane_net
  foreach register $registers {
    regexp {u_slot_(.)\.lane_start\\?\[(\d+)\\?\]} [$register getName] -> slot bit
    set old_d [pin_net $register D]
    set new_d [new_net eco_start_${slot}_d_$bit]
    set gate [new_cell AND2x2 eco_start_${slot}_force_$bit [inst_location $register]]
    connect $gate A $old_d
    connect $gate B $lane_net
    connect $gate Y $new_d
    connect $register D $new_d
    incr forced
  }
}
if {$forced != 112} { eco_error "$forced force gates" }
puts "eco patch: [llength $new_insts] cells added, $forced force gates"

# SUPPLIES
global_connect

# PLACEMENT
# Every 1.1 cell is locked, so the legalizer moves only the new cells into free sites. The
# fill cells leave first and are put back in the finishing stage.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $new_insts { if {[$inst getPlacementStatus] ne "PLACED"} { eco_error "[$inst getName] not placed" } }

# SCAN
# The new flops go into the core chain of the run flags, after the run flag nearest to
# them: chain order X, edge 0 to edge 11, Y. CTRL.DWA_OFF follows the mute flop on its
# chain. Each keeps the scan enable net of the flop before it.
proc insert_in_chain {after flops} {
  set after_qn [pin_net $after QN]
  set next_si {}
  foreach iterm [$after_qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend next_si $iterm }
  }
  foreach bterm [$after_qn getBTerms] { lappend next_si $bterm }
  if {[llength $next_si] != 1} { eco_error "[$after getName] drives [llength $next_si] scan inputs" }
  set scan_enable [pin_net $after SE]
  set previous $after_qn
  foreach flop $flops {
    connect $flop SI $previous
    connect $flop SE $scan_enable
    set previous [pin_net $flop QN]
  }
  set next [lindex $next_si 0]
  touch $after_qn
  $next disconnect
  $next connect $previous
  touch $previous
}
# The buffer tree of QN may lie between the flop and the next SI, so the next scan input
# is searched on the flop's own QN net only.
proc has_direct_successor {flop} {
  set count 0
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { incr count }
  }
  return [expr {$count == 1}]
}
proc chain_anchor {flop candidates} {
  set anchor ""
  set best 1e18
  lassign [inst_location $flop] fx fy
  foreach candidate $candidates {
    if {![string match SDFH* [[$candidate getMaster] getName]]} continue
    if {![has_direct_successor $candidate]} continue
    lassign [inst_location $candidate] cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$distance < $best} {
      set best $distance
      set anchor $candidate
    }
  }
  if {$anchor eq ""} { eco_error "no scan anchor for [$flop getName]" }
  return $anchor
}

# Candidates are clk_core registers of the same units, so no chain changes domain.
set candidates {}
dict for {name inst} $instances {
  if {[regexp {^u_(dwa\.run_held|feeder_3\.)} $name]} { lappend candidates $inst }
}
set anchor [chain_anchor [lindex $flags 0] $candidates]
insert_in_chain $anchor $flags
puts "eco patch: flags 0 to 11 follow [$anchor getName] on its chain"
set candidates {}
dict for {name inst} $instances {
  if {[regexp {^u_(mute_control|csr_regs)\.} $name]} { lappend candidates $inst }
}
set anchor [chain_anchor $bit_flop $candidates]
insert_in_chain $anchor [list $bit_flop]
puts "eco patch: CTRL.DWA_OFF follows [$anchor getName] on its chain"

# CHANGED NETS
# Every net that a new cell reaches or whose pins changed loses its wires and is routed
# again by the splice route. All other nets keep their 1.1 wires.
set count 0
set out [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $touched_nets]] {
  set net [dict get $touched_nets $name]
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $out [$net getName]
  incr count
}
close $out
puts "eco patch: $count nets to route"

set out [open $::env(ECO_NEW_CELLS) w]
foreach inst $new_insts { puts $out [$inst getName] }
close $out

write_db $::env(ECO_PATCHED_DB)
write_def $::env(ECO_PATCHED_DEF)
puts "eco patch: pass"
