# SCAN FLOP SWAP AND CHAIN STITCHING
# The kit's scan flops have QN only, so every DFFHQN maps onto the SDFH of the same drive and flavour.

proc scan_port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "NULL" }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "NULL" }
  return $inst
}

proc scan_signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The net that a scan input drives inside the port buffer, if there is one.
proc scan_input_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  set buffer [scan_port_buffer $net]
  if {$buffer ne "NULL"} {
    return [scan_output_net $block [scan_signal_iterm $buffer out]]
  }
  return $net
}

# Move a scan output, or the input of its port buffer, onto the chain's last net.
proc scan_drive_output {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  set sink $bterm
  if {$old ne "NULL"} {
    set buffer [scan_port_buffer $old]
    if {$buffer ne "NULL"} {
      set sink [scan_signal_iterm $buffer in]
      set old [$sink getNet]
    }
  }
  if {$old eq $net} return
  if {$old ne "NULL"} { $sink disconnect }

  # Drop the tie that held the output low in the RTL once nothing else reads it.
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $ties { odb::dbInst_destroy $inst }
      odb::dbNet_destroy $old
    }
  }

  # A tied output got no port buffer from buffer_ports, so the chain gets one of its own
  # beside its last flop, where detailed placement legalizes it.
  if {$sink eq $bterm} {
    set stem [string map {[ _ ] {}} $port_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${stem}_buffer"]
    set port_net [odb::dbNet_create $block "${stem}_port"]
    $bterm connect $port_net
    [scan_signal_iterm $buffer out] connect $port_net
    set sink [scan_signal_iterm $buffer in]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  $sink connect $net
}

proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive flavour]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setOrient $orient
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  # Every other register type would be left out of the chains.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

proc scan_stitch_chains {in_prefix out_prefix chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  # Chains take equal shares of the flops from west to east and run north to south.
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]

    set net [scan_input_net $block "$in_prefix\[$chain\]"]
    foreach entry $column {
      set inst [lindex $entry 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
      $scan_input connect $net
      set net [scan_output_net $block [$inst findITerm QN]]
    }

    scan_drive_output $block "$out_prefix\[$chain\]" $net
    puts "scan: chain $chain holds [llength $column] flops"
  }
}
