source $::env(FLOW_COMMON)/spares.tcl
spare_fix
source $::env(FLOW_COMMON)/connect_supplies.tcl
