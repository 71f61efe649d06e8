# SPARE SELFTEST MUTATIONS
# A case that finds nothing to change is an error, so that it cannot pass unmutated.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set mutation $::env(MUTATION)

set spares [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $spares]} { error "spare mutate: no spares in $::env(SPARE_DB)" }
if {[info exists ::env(MUTATION_ISLAND)] && $::env(MUTATION_ISLAND) ne ""} {
  set island $::env(MUTATION_ISLAND)
} else {
  regexp {^spare_([a-z0-9]+)_} [lindex $spares 0] -> island
}

# The spare to change, its dont_touch lifted until the copy is written, since the
# database refuses to change a dont_touch instance.
set restore {}
proc spare {island kind} {
  set inst [[ord::get_db_block] findInst spare_${island}_${kind}_0]
  if {$inst eq "NULL"} { error "spare mutate: no spare_${island}_${kind}_0" }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::restore $inst
  }
  return $inst
}

# The data net of the first register by name whose D has a driver that is no spare
proc signal_net {block} {
  foreach name [lsort [lmap other [$block getInsts] {
    expr {![string match spare_* [$other getName]] && [[$other getMaster] isSequential]
          && ![[$other getMaster] isBlock] ? [$other getName] : [continue]}
  }]] {
    set term [[$block findInst $name] findITerm D]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
    return [$term getNet]
  }
  error "spare mutate: no ordinary signal net found"
}

# A new buffer beside the spare, as a load on the net of its output
proc add_load {inst pin index} {
  set block [ord::get_db_block]
  set output [$inst findITerm $pin]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block selftest_spare_net_$index]
    $output connect $net
  }
  set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] selftest_spare_load_$index]
  lassign [$inst getLocation] x y
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  [$load findITerm A] connect $net
  puts "spare mutate: [$inst getName]/$pin drives [$load getName]/A on [$net getName]"
}

proc move_input {inst pin net} {
  set term [$inst findITerm $pin]
  set old [expr {[$term getNet] eq "NULL" ? "nothing" : [[$term getNet] getName]}]
  $term disconnect
  $term connect $net
  puts "spare mutate: [$inst getName]/$pin from $old to [$net getName]"
}

switch $mutation {
  none {}
  master {
    set inst [spare $island nand]
    set old [[$inst getMaster] getName]
    set new ""
    foreach drive {x2 x1p5 x1 xp67} {
      regsub {^NAND2[^_]*} $old NAND2$drive candidate
      if {$candidate ne $old && [$db findMaster $candidate] ne "NULL"} { set new $candidate; break }
    }
    if {$new eq ""} { error "spare mutate: no other NAND2 drive for $old" }
    if {![$inst swapMaster [$db findMaster $new]]} { error "spare mutate: swapMaster to $new failed" }
    puts "spare mutate: [$inst getName] from $old to $new"
  }
  loaded {
    add_load [spare $island nor] Y 0
  }
  signal {
    move_input [spare $island and] A [signal_net $block]
  }
  use - use_moved {
    # An ECO in small: a free gate, the register pair's flop, its reset gate and clock
    # gate, and the tie-high cell are put to use, and listed in SPARE_USED_LIST.
    set target [signal_net $block]
    set flop_name [lsearch -inline -glob $spares spare_${island}_*_flop_0]
    if {![regexp {^spare_[a-z0-9]+_([a-z0-9]+)_flop_0$} $flop_name -> domain]} {
      error "spare mutate: island $island has no register pair"
    }
    set used [list [spare $island nor] [spare $island ${domain}_flop] [spare $island ${domain}_reset_and] \
      [spare $island ${domain}_gate] [spare $island tie_high]]
    lassign $used nor flop reset_and gate tie
    move_input $nor A $target
    add_load $nor Y 0
    add_load $flop QN 1
    move_input $reset_and A $target
    move_input $gate ENA $target
    add_load $tie H 2
    if {$mutation eq "use_moved"} {
      # The flop leaves its chain place for that of its pair's other flop, and the NOR2 moves
      # by its own width.
      set other [[$block findInst spare_${island}_${domain}_flop_1] findITerm SI]
      if {[[$flop findITerm SI] getNet] eq [$other getNet] || [[$flop findITerm QN] getNet] eq [$other getNet]} {
        error "spare mutate: the pair's flops are next to each other on the chain"
      }
      move_input $flop SI [$other getNet]
      lassign [$nor getLocation] x y
      set status [$nor getPlacementStatus]
      $nor setPlacementStatus PLACED
      $nor setLocation [expr {$x + [[$nor getMaster] getWidth]}] $y
      $nor setPlacementStatus $status
      puts "spare mutate: [$nor getName] moved from $x $y to [lindex [$nor getLocation] 0] $y"
    }
    set handle [open $::env(SPARE_USED_LIST) w]
    puts $handle "instance,master,function"
    foreach name [lsort [lmap inst $used {$inst getName}]] {
      puts $handle "$name,[[[$block findInst $name] getMaster] getName],selftest"
    }
    close $handle
  }
  island {
    set count 0
    foreach name $spares {
      if {![string match spare_${island}_* $name]} continue
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr count
    }
    if {!$count} { error "spare mutate: island $island has no cells" }
    puts "spare mutate: $count cells of island $island destroyed"
  }
  default { error "spare mutate: unknown MUTATION $mutation" }
}
foreach inst $restore { $inst setDoNotTouch 1 }
write_db $::env(SPARE_MUTATED)
