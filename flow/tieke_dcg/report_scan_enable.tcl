# SCAN ENABLE AS A SIGNAL
# Both modes hold scan_enable constant, so sign-off never times its tree. Here it is timed
# as a signal in shift at SS on the routed top: launched from clk_core at the port budget
# of the scan inputs and captured by every register's SE pin within one shift cycle.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]
set period_ps [expr {[info exists ::env(SE_PERIOD_PS)] ? $::env(SE_PERIOD_PS) : 10000}]
set slew_limit_ps 320.0

source /opt/signoff/sdc.tcl
unset_case_analysis [get_ports scan_enable]
create_clock -name clk_core -period $period_ps [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_input_delay {*}[at_mean_arrival clk_core] -max 400 [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_enable]

# PATHS FROM THE PORT
set failures 0
set setup_path [lindex [find_timing_paths -from [get_ports scan_enable] -path_delay max -corner slow -sort_by_slack] 0]
if {$setup_path eq ""} { error "scan enable: no timed path from scan_enable" }
set setup [get_property $setup_path slack]
set setup_end [get_full_name [get_property $setup_path endpoint]]
set hold_path [lindex [find_timing_paths -from [get_ports scan_enable] -path_delay min -corner fast -sort_by_slack] 0]
set hold [get_property $hold_path slack]
set hold_end [get_full_name [get_property $hold_path endpoint]]
puts [format "scan enable: period %.1f ps, setup at SS %.1f ps at %s" $period_ps $setup $setup_end]
puts [format "scan enable: hold at FF %.1f ps at %s" $hold $hold_end]
if {$setup < 0} { incr failures }
if {$hold < 0} { incr failures }

# SLEW ON THE TREE
set worst_slew 0.0
set worst_pin ""
set pins 0
foreach pin [get_fanout -from [get_ports scan_enable] -flat -pin_levels 64] {
  if {[get_property $pin direction] ne "input"} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "scan enable: %d input pins, worst slew at SS %.1f ps at %s (limit %.0f ps)" $pins $worst_slew $worst_pin $slew_limit_ps]
if {$pins == 0} { error "scan enable: no pin found behind scan_enable" }
if {$worst_slew > $slew_limit_ps} { incr failures }
puts [expr {$failures ? "scan enable: FAIL" : "scan enable: pass"}]
