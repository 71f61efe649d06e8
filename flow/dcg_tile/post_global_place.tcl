source $::env(FLOW_COMMON)/scan.tcl

# SCAN CHAINS
scan_stitch_chains scan_in scan_out 8
estimate_parasitics -placement
