# SCAN CHAIN TRACE ON THE PLACED TOP
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "chains: FAIL $message"
}

# The cell that drives a net, looking through buffers and inverters.
proc chain_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst [[$driver getMTerm] getName]]
  }
  return [list none ""]
}

set seen [dict create]
for {set chain 0} {$chain <= 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set registers 0
  set tiles {}
  while 1 {
    lassign [chain_driver $net] inst pin
    if {$inst eq "port"} {
      if {$pin ne "scan_in\[$chain\]"} { fail "chain $chain starts at $pin" }
      break
    }
    if {$inst eq "none"} {
      fail "chain $chain is open after $registers registers"
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $seen [$inst getName]]} {
        fail "[$inst getName] appears twice"
        break
      }
      dict set seen [$inst getName] $chain
      incr registers
      set net [[$inst findITerm SI] getNet]
    } elseif {$master eq "dcg_tile" && $pin eq "scan_out\[$chain\]"} {
      lappend tiles [$inst getName]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } else {
      fail "chain $chain passes [$inst getName]/$pin ($master)"
      break
    }
  }
  set expected [expr {$chain < 8 ? {u_tile_7 u_tile_6 u_tile_5 u_tile_4 u_tile_3 u_tile_2 u_tile_1 u_tile_0} : {}}]
  if {$tiles ne $expected} { fail "chain $chain passes tiles '$tiles'" }
  puts "chains: chain $chain holds $registers top registers and [llength $tiles] tiles"
}

# Every scan flop of the top is on exactly one chain.
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![dict exists $seen [$inst getName]]} { fail "[$inst getName] is on no chain" }
}
puts "chains: $flops scan flops, [dict size $seen] on chains"

if {$failures} {
  puts "chains: $failures failures"
  exit 1
}
puts "chains: pass"
