# TIMING VIEW AT ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded
# the fast view gets the slow clock-to-output and hides hold misses at the top.
read_db $::env(VIEW_DB)
set libs $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES)
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# EARLY ARCS
# write_timing_model gives each output one clock-to-output arc, from its slowest path, so
# hold from an output would read better at the top than it is. In the early view each
# output's arcs are moved down by the spread between its latest and earliest arrival
# here, so they come from its fastest path. The output buffer is the last stage of both
# paths, so the load dependence stays that of the written arc.
if {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)} {
  # The outputs carry no required time here, so their arrivals are found only once a
  # report asks for unconstrained paths.
  report_checks -unconstrained -path_delay min_max -to [get_ports -filter "direction == output"] \
    -format end > /dev/null
  set advance {}
  set unclocked 0
  foreach port [get_ports -filter "direction == output"] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      set clocks {}
      set arrivals {}
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock]} continue
          if {[sta::find_clock $clock] eq "NULL"} continue
          dict set clocks $clock 1
          dict lappend arrivals $side [$path arrival]
        }
        $paths finish
      }
      if {[dict size $clocks] == 0} {
        incr unclocked
        continue
      }
      if {[dict size $clocks] > 1} {
        error "views: [get_full_name $port] has arcs from [join [dict keys $clocks] { and }]"
      }
      if {![dict exists $arrivals min] || ![dict exists $arrivals max]} {
        error "views: no early and late arrival at [get_full_name $port] ($transition)"
      }
      set spread [expr {[tcl::mathfunc::max {*}[dict get $arrivals max]] - [tcl::mathfunc::min {*}[dict get $arrivals min]]}]
      dict set advance [get_full_name $port] $transition [expr {$spread * 1e12}]
    }
  }
  puts "views: $unclocked output transitions without a clocked path"

  set library [open $::env(VIEW_LIB)]
  set lines [split [read $library] "\n"]
  close $library
  set pin ""
  set table ""
  set moved 0
  set largest 0.0
  set patched {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set table ""
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
      set table $transition
    } elseif {$table ne "" && [dict exists $advance $pin] && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      set step [dict get $advance $pin $table]
      set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $step}]}]
      if {[tcl::mathfunc::min {*}$shifted] <= 0} {
        error "views: early arc of $pin ($table) would not be positive"
      }
      set line "$head[join $shifted ,]$tail"
      set largest [expr {max($largest, $step)}]
      incr moved
      set table ""
    }
    lappend patched $line
  }
  if {$moved != 2 * [dict size $advance]} {
    error "views: moved $moved arcs for [dict size $advance] outputs"
  }
  set library [open $::env(VIEW_LIB) w]
  puts -nonewline $library [join $patched "\n"]
  close $library
  puts [format "views: %d output arcs moved to the fastest path, by up to %.1f ps" $moved $largest]
}

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
