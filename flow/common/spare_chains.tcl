# SPARE FLOPS ON THE SCAN CHAINS
# Each chain is followed from its scan_in port, through buffers, tiles' scan segments and
# flops (SI to QN), to its scan_out port. A tile counts as one step, since its own
# chains are listed by the tile's run.
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set out [open $::env(CHAIN_CSV) w]
puts $out "chain,position,length,flop"

# The chain's next scan input behind a net: a flop's SI, a tile's scan input or a scan_out
# port, through buffers and hold cells, which also drive functional loads
proc next_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
        lappend found [list inst $term]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
  }
  if {[llength $found] != 1} { error "spare chains: net [$net getName] leads to [llength $found] scan inputs" }
  return [lindex $found 0]
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_input $net] kind term
    if {$kind eq "port"} break
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [string map {scan_in scan_out} [[$term getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
      lappend flops [$inst getName]
    } else {
      set net [[$inst findITerm QN] getNet]
      lappend flops [$inst getName]
    }
  }
  set position 0
  foreach name $flops {
    incr position
    if {[string match spare_* $name]} { puts $out "$chain,$position,[llength $flops],$name" }
  }
  puts "spare chains: chain $chain holds [llength $flops] steps"
}
close $out
