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
    set inst [spare $island nor]
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block selftest_spare_load]
      $output connect $net
    }
    set load [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] selftest_spare_load_0]
    lassign [$inst getLocation] x y
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    puts "spare mutate: [$inst getName]/Y drives [$load getName]/A on [$net getName]"
  }
  signal {
    set inst [spare $island and]
    # The data net of the first register by name whose D has a driver that is no spare
    set target NULL
    foreach name [lsort [lmap other [$block getInsts] {
      expr {![string match spare_* [$other getName]] && [[$other getMaster] isSequential]
            && ![[$other getMaster] isBlock] ? [$other getName] : [continue]}
    }]] {
      set term [[$block findInst $name] findITerm D]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL" || [string match spare_* [[$driver getInst] getName]]} continue
      set target [$term getNet]
      break
    }
    if {$target eq "NULL"} { error "spare mutate: no ordinary signal net found" }
    set term [$inst findITerm A]
    set old [[$term getNet] getName]
    $term disconnect
    $term connect $target
    puts "spare mutate: [$inst getName]/A from $old to [$target getName]"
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
