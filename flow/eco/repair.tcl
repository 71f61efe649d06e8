# REPAIR OF THE SPLICED DATABASE BY THRESHOLD SWAPS
# Reads the spliced database on parasitics extracted from it, with the flow SDC, as
# timing.tcl does. A setup miss at SS (scan_enable held at 0) is mended by swapping RVT
# cells on its path to their LVT twins, and a hold miss at FF (scan_enable free) by
# swapping LVT cells on its path to their RVT twins. The twins have the same outline and
# pins, so no cell moves and no wire changes. A swap that takes the other check at that
# cell below its margin is undone. Flops, clock gates, clock tree cells and the macros are
# never swapped.
#
# A database with no miss is copied unchanged, byte for byte, so that the stages after it
# read the routed database itself. A miss that the swaps cannot mend stops the flow: a new
# buffer would need another splice session, which this stage does not make.
#
# ECO_REPAIR_SETUP_MARGIN and ECO_REPAIR_HOLD_MARGIN (ps, default 0) set the slack that
# counts as met; a larger margin exercises the swaps on a database that meets timing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPAIR_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPAIR_SPEF)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_REPAIR_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set setup_margin [env_or ECO_REPAIR_SETUP_MARGIN 0]
set hold_margin [env_or ECO_REPAIR_HOLD_MARGIN 0]
set max_swaps [env_or ECO_REPAIR_MAX_SWAPS 400]

# Setup is read with scan_enable held at 0, hold with it free, as in timing.tcl.
set ::mode ""
proc use_mode {mode} {
  if {$::mode eq $mode} return
  if {$mode eq "setup"} {
    set_case_analysis 0 [get_ports scan_enable]
  } else {
    unset_case_analysis [get_ports scan_enable]
  }
  set ::mode $mode
}

proc find_paths {check args} {
  use_mode $check
  if {$check eq "setup"} {
    return [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args]
  }
  return [find_timing_paths -path_delay min -corner fast -sort_by_slack {*}$args]
}

proc worst {check args} {
  set path [lindex [find_paths $check {*}$args] 0]
  if {$path eq ""} { return [list 1e9 none ""] }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $path]
}

# The twin of a master in the other threshold, or "" where there is none.
proc twin {master_name to} {
  if {![regexp {^(.*_ASAP7_75t_)([LR])$} $master_name -> stem vt]} { return "" }
  if {$vt eq $to} { return "" }
  set other [$::db findMaster "$stem$to"]
  if {$other eq "NULL"} { return "" }
  return "$stem$to"
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|TAP|FILL|DECAP)} $name]} { return 0 }
  if {[regexp {^(clkbuf|clkload|clone_clk)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Cells on a path's data part, from its points, that have a twin in the wanted threshold.
proc path_candidates {path to} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $names $inst_name] >= 0} continue
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || ![swappable $inst]} continue
    if {[twin [[$inst getMaster] getName] $to] eq ""} continue
    lappend names $inst_name
  }
  return $names
}

proc output_pins {inst_name} {
  return [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
}

set swaps {}
set tried [dict create]

# One swap: the cell's master is replaced by its twin, and the other check through the
# cell's outputs must stay at its margin (or, if it was below, must not fall).
proc try_swap {inst_name to other_check other_margin} {
  set inst [$::block findInst $inst_name]
  set from [[$inst getMaster] getName]
  set pins [output_pins $inst_name]
  lassign [worst $other_check -through $pins] before
  replace_cell [get_cells $inst_name] [twin $from $to]
  lassign [worst $other_check -through $pins] after
  if {$after < $other_margin && $after < $before} {
    replace_cell [get_cells $inst_name] $from
    return 0
  }
  lappend ::swaps [list $inst_name $from [twin $from $to]]
  return 1
}

# Each round reads the worst path to each of up to 50 missing endpoints and tries every
# untried cell on them. The rounds end when nothing misses, when a round makes no swap,
# or at the swap bound. Endpoints whose paths hold no cell to swap are listed.
proc repair {check margin to other_check other_margin} {
  while {[llength $::swaps] < $::max_swaps} {
    # The paths are read out in full first: a swap retimes, and a path found before it is
    # no longer valid after it.
    set misses {}
    foreach path [find_paths $check -group_path_count 50 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack >= $margin} continue
      lappend misses [list [get_full_name [get_property $path endpoint]] $slack [path_candidates $path $to]]
    }
    if {[llength $misses] == 0} { return 1 }
    set done 0
    set stuck {}
    foreach miss $misses {
      lassign $miss endpoint slack path_cells
      set candidates {}
      foreach inst_name $path_cells {
        if {![dict exists $::tried $check,$inst_name]} { lappend candidates $inst_name }
      }
      if {[llength $candidates] == 0} {
        lappend stuck [format "%s (%.1f ps)" $endpoint $slack]
        continue
      }
      foreach inst_name $candidates {
        dict set ::tried $check,$inst_name 1
        if {[try_swap $inst_name $to $other_check $other_margin]} { set done 1 }
        if {[llength $::swaps] >= $::max_swaps} break
      }
    }
    if {!$done} {
      foreach endpoint $stuck { puts "eco repair: $check miss at $endpoint has no cell left to swap" }
      return 0
    }
  }
  puts "eco repair: stopped at $::max_swaps swaps"
  return 0
}

lassign [worst setup] setup_before setup_end_before
lassign [worst hold] hold_before hold_end_before
puts [format "eco repair: before, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s (margins %s / %s ps)" \
  $setup_before $setup_end_before $hold_before $hold_end_before $setup_margin $hold_margin]

set ok 1
if {$setup_before < $setup_margin} {
  set ok [repair setup $setup_margin L hold $hold_margin]
}
lassign [worst hold] hold_now
if {$hold_now < $hold_margin} {
  set ok [expr {[repair hold $hold_margin R setup $setup_margin] && $ok}]
}

lassign [worst setup] setup_after setup_end_after
lassign [worst hold] hold_after hold_end_after
puts [format "eco repair: after %d swaps, setup at SS %.1f ps at %s, hold at FF %.1f ps at %s" \
  [llength $swaps] $setup_after $setup_end_after $hold_after $hold_end_after]

set list_file [open $::env(ECO_REPAIR_SWAPS) w]
puts $list_file "# Threshold swaps of the ECO repair stage (flow/eco/repair.tcl): instance, from, to"
foreach swap $swaps { puts $list_file [join $swap " "] }
close $list_file

if {[llength $swaps] == 0} {
  file copy -force $::env(ECO_REPAIR_IN) $::env(ECO_REPAIR_OUT)
  puts "eco repair: no swap, the database is copied unchanged"
} else {
  foreach swap $swaps { puts "eco repair: swap [join $swap { }]" }
  write_db $::env(ECO_REPAIR_OUT)
}
if {!$ok || $setup_after < $setup_margin || $hold_after < $hold_margin} {
  puts "eco repair: FAIL, a miss is left that threshold swaps do not mend"
  exit 1
}
puts "eco repair: pass"
