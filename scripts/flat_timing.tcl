set run_dir $::env(FLAT_RUN_DIR)
file mkdir $run_dir
set figures [open $run_dir/figures.txt w]

proc figure {name value args} {
  puts $::figures [join [concat [list $name $value] $args]]
  flush $::figures
}

# Internal times are seconds. An infinite slack means no path was found.
proc in_ps {seconds} {
  if {abs($seconds) > 1.0} { return none }
  return [format %.1f [sta::time_sta_ui $seconds]]
}

figure mode $::env(FLAT_MODE)
figure corner $::env(FLAT_CORNER)
figure input $::env(FLAT_INPUT)

# INPUT FILES
set process [dict get {ss SS ff FF} $::env(FLAT_CORNER)]
set lib_dir $::env(FLAT_PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
# The SRAM has a typical view only, and the SDC gives it a wider derate.
lappend libraries $lib_dir/fakeram_256x64.lib

set netlists [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)]
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
foreach {name file} [list top_netlist $::env(FLAT_TOP_NETLIST) top_spef $top_spef \
                       tile_netlist $::env(FLAT_TILE_NETLIST) tile_spef $tile_spef sdc $sdc] {
  figure $name $file
}

set missing 0
foreach file [concat $libraries $netlists [list $top_spef $tile_spef $sdc]] {
  if {![file readable $file]} {
    figure missing_file $file
    incr missing
  }
}
figure missing_files $missing
if {$missing} {
  figure complete 0
  exit
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
$iterator finish
figure leaf_instances $leaves
figure unlinked_instances [llength $unlinked] {*}[lrange $unlinked 0 4]
if {[llength $unlinked]} {
  figure complete 0
  exit
}

set tiles {}
foreach tile [get_cells -filter "ref_name == $::env(FLAT_TILE)" *] {
  lappend tiles [get_full_name $tile]
}
set tiles [lsort -dictionary $tiles]
figure tile_copies [llength $tiles] {*}$tiles
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
figure sram_instances [llength $srams]

# PARASITICS
# The top's SPEF goes first. Each tile's read adds its side of the nets that cross the
# tile's edge, and a second read of the top would drop that side again.
puts "FLAT SPEF BEGIN"
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
puts "FLAT SPEF END"

# The report lists each driver, and below a partly annotated one its missing loads, indented further.
report_parasitic_annotation -report_unannotated > $run_dir/annotation.txt
set section ""
set unannotated {}
set unloaded {}
set partial {}
set report [open $run_dir/annotation.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[set pin [sta::find_pin $name]] ne "NULL" && [$pin net] eq "NULL"} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
}
close $report
figure unannotated_drivers [llength $unannotated] {*}[lrange $unannotated 0 4]
figure partially_annotated_drivers [llength $partial] {*}[lrange $partial 0 4]
figure unloaded_drivers [llength $unloaded]

# CLOCK GATES HELD OPEN
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every
# register behind it unclocked in shift. The scan enable's case analysis is moved from the
# port to the flop pins that it reaches, and the gates' own SE pins are left free and untimed.
# This happens while the SDC is read, at its set_case_analysis on the port, so that the
# gated registers count in the mean clock arrival that the port budgets take, as in
# sign-off's shift run (its mean is the same in both modes). Moved after the SDC, as up
# to runs/007, the shift budgets of clk_csr counted from a register 39 ps before that
# mean at FF (u_csr_reset_sync.sync_reset_n), and scan_in[8] read -21.8 ps of hold.
proc held_gate_enables {} {
  set held {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held [get_full_name $pin]
    }
  }
  return $held
}

proc set_case_raw {value objects} {
  if {[info commands sdc_set_case_analysis_unwrapped] ne ""} {
    sdc_set_case_analysis_unwrapped $value $objects
  } else {
    set_case_analysis $value $objects
  }
}

proc free_held_gates {} {
  set freed [held_gate_enables]
  set enable [get_ports -quiet scan_enable]
  if {[llength $freed] && [llength $enable]} {
    set values {}
    foreach pin [get_fanout -from $enable -flat -trace_arcs all] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match BUF* $cell] || [string match INV* $cell] || [string match ICG* $cell]} continue
      dict lappend values [sta::pin_sim_logic_value $pin] $pin
    }
    unset_case_analysis $enable
    dict for {value pins} $values {
      if {$value in {0 1}} {
        set_case_raw $value $pins
      }
    }
  }
  return $freed
}

# CONSTRAINTS
# With the tree built, the SDC propagates every clock and sets the port budgets from it.
set ::clock_tree_built 1
set freed {}
rename set_case_analysis sdc_set_case_analysis_unwrapped
proc set_case_analysis {value objects} {
  sdc_set_case_analysis_unwrapped $value $objects
  foreach object $objects {
    if {[get_full_name $object] eq "scan_enable"} {
      lappend ::freed {*}[free_held_gates]
      break
    }
  }
}
puts "FLAT SDC BEGIN"
set sdc_error [catch {read_sdc $sdc} sdc_message]
puts "FLAT SDC END"
rename set_case_analysis {}
rename sdc_set_case_analysis_unwrapped set_case_analysis
if {$sdc_error} { error $sdc_message }
lappend freed {*}[free_held_gates]

# The SDC's port budgets count from these registers. Here the tiles' and the SRAMs' registers
# take part in the mean, which a top-level run with the tiles as macros leaves out.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  figure port_reference {*}[split $key ,]
}

figure untimed_gate_enables [llength $freed]
figure held_gate_enables [llength [held_gate_enables]]

check_setup -verbose > $run_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $run_dir/unconstrained.txt
set unconstrained {}
set report [open $run_dir/unconstrained.txt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || $name in $freed} continue
  lappend unconstrained $name
}
close $report
figure unconstrained_endpoints [llength $unconstrained] {*}[lrange $unconstrained 0 4]

# SLACK
foreach {check side} {setup max hold min} {
  figure ${check}_wns_ps [in_ps [sta::worst_slack_cmd $side]]
  figure ${check}_tns_ps [in_ps [sta::total_negative_slack_cmd $side]]
  set failing 0
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  figure ${check}_violations $failing
}

# Paths between registers of the tiles, clock gates included, to set against the tile's own timing.
set tile_clock_pins {}
set tile_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
    lappend tile_clock_pins $pin
  }
}
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && lib_pin_name != CLK"]
foreach pin [concat [all_registers -data_pins] $gate_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
    lappend tile_data_pins $pin
  }
}
foreach {check side} {setup max hold min} {
  set worst none
  set endpoint ""
  foreach path_end [find_timing_paths -path_delay $side -from $tile_clock_pins -to $tile_data_pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  figure ${check}_wns_in_tiles_ps $worst $endpoint
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path_end [lrange [lsort -real -index 0 $ends] 0 4] {
    lassign $path_end slack start end
    figure ${check}_path [format %.1f $slack] $start $end
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1 > $run_dir/${check}_paths.txt
}

# CLOCK ARRIVAL
# Each sink's insertion delay is the late arrival of its active edge at the clock pin, with
# the SDC's derates and its driving cell at the clock port. Skew is the spread of those
# arrivals within one clock.
set edges {}
proc active_edge {pin cell} {
  if {![dict exists $::edges $cell]} {
    set edge ""
    foreach arc_set [get_timing_edges -from $pin] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set ::edges $cell $edge
  }
  return [dict get $::edges $cell]
}

set table [open $run_dir/clock_arrival.csv w]
puts $table "pin,cell,clock,edge,late_ps,early_ps"
set sinks {}
set arrival {}
set unclocked {}
set multiple {}
set sram_sinks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set edge [active_edge $pin $cell]
  set clocks [get_property $pin clocks]
  if {$edge eq "" || ![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend multiple $name
  }
  if {$cell eq "fakeram_256x64"} {
    incr sram_sinks
  }
  foreach clock $clocks {
    set clock_name [get_full_name $clock]
    set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set late_ps [format %.1f [expr {$late - $offset}]]
    set early_ps [format %.1f [expr {$early - $offset}]]
    dict lappend sinks $clock_name [list $late_ps $early_ps $name]
    dict set arrival $name [list $clock_name $late_ps $early_ps $cell]
    puts $table [join [list $name $cell $clock_name $edge $late_ps $early_ps] ,]
  }
}
close $table

set sdc_clocks {}
foreach clock [all_clocks] {
  lappend sdc_clocks [get_full_name $clock]
}
figure sdc_clocks [llength $sdc_clocks] {*}[lsort $sdc_clocks]
figure register_sinks [dict size $arrival]
figure sram_sinks $sram_sinks
figure unclocked_sinks [llength $unclocked] {*}[lrange $unclocked 0 4]
figure multiple_clock_sinks [llength $multiple] {*}[lrange $multiple 0 4]
figure clocks [dict size $sinks] {*}[lsort [dict keys $sinks]]

proc spread {prefix entries} {
  set by_late [lsort -real -index 0 $entries]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  figure $prefix.latency_max_ps [lindex $last 0] [lindex $last 2]
  figure $prefix.latency_min_ps [lindex $first 0] [lindex $first 2]
  figure $prefix.skew_ps [format %.1f [expr {[lindex $last 0] - [lindex $first 0]}]]
}

dict for {clock entries} $sinks {
  figure $clock.sinks [llength $entries]
  spread $clock $entries
  set earliest [lindex [lsort -real -index 1 $entries] 0]
  figure $clock.early_min_ps [lindex $earliest 1] [lindex $earliest 2]
  set inside {}
  set outside {}
  foreach entry $entries {
    if {[lindex [split [lindex $entry 2] /] 0] in $tiles} {
      lappend inside $entry
    } else {
      lappend outside $entry
    }
  }
  if {[llength $inside]} {
    spread $clock.tiles $inside
  }
  if {[llength $outside]} {
    spread $clock.top $outside
  }
}

# CLOCK PIN SLEW
# Worst transition of either edge. A slew that is not above zero counts as unread, because
# an open or tied clock pin reads 0 ps.
set slew_read 0
set slew_unread {}
set slew_worst {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || !($slew > 0.0 && $slew < 1e6)} {
    lappend slew_unread $name
    continue
  }
  incr slew_read
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
    set part sram
  } elseif {[lindex [split $name /] 0] in $tiles} {
    set part tiles
  } else {
    set part top
  }
  foreach key [list all $part] {
    if {![dict exists $slew_worst $key] || $slew > [lindex [dict get $slew_worst $key] 0]} {
      dict set slew_worst $key [list $slew $name]
    }
  }
}
figure clock_pins_read $slew_read
figure clock_pins_unread [llength $slew_unread] {*}[lrange $slew_unread 0 4]
foreach {key label} {all clock_pin_slew_max_ps tiles clock_pin_slew_tiles_max_ps top clock_pin_slew_top_max_ps sram clock_pin_slew_sram_max_ps} {
  if {[dict exists $slew_worst $key]} {
    lassign [dict get $slew_worst $key] slew name
    figure $label [format %.1f $slew] $name
  }
}

# OUTPUT PORT REGISTERS
set table [open $run_dir/port_registers.csv w]
puts $table "port,group,startpoint,kind,cell,clock,late_ps,early_ps"
set ports {}
foreach port [all_outputs] {
  dict set ports [get_full_name $port] $port
}
set bare {}
foreach port [lsort -dictionary [dict keys $ports]] {
  regsub {\[.*} $port {} group
  set registers 0
  foreach start [get_fanin -to [dict get $ports $port] -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $start]
    if {[dict exists $arrival $name]} {
      lassign [dict get $arrival $name] clock late early cell
      puts $table [join [list $port $group $name register $cell $clock $late $early] ,]
      incr registers
    } elseif {[get_property $start is_port]} {
      puts $table [join [list $port $group $name input "" "" "" ""] ,]
    } else {
      puts $table [join [list $port $group $name other "" "" "" ""] ,]
    }
  }
  if {!$registers} {
    lappend bare $port
    puts $table [join [list $port $group "" none "" "" "" ""] ,]
  }
}
close $table
figure output_ports [dict size $ports]
figure output_ports_without_register [llength $bare] {*}[lrange $bare 0 4]

figure complete 1
close $figures
