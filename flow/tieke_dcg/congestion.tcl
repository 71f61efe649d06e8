# GLOBAL-ROUTE CONGESTION OF THE PLACED TOP
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CONGESTION_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The database is only read here, so nothing of this route is kept.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_DIR)/congestion.rpt
