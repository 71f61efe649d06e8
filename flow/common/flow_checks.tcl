# FLOW CHECKS ON A PLACED DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "check: FAIL $message"
}

set block [ord::get_db_block]

# CONSTRAINTS
# check_setup lists unconstrained endpoints, unclocked registers and loops.
check_setup -verbose

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$open_supplies} { fail "$open_supplies supply pins unconnected" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "$net_name has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: pass"
