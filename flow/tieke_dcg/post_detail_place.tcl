# SETUP REPAIR
# The top's long nets (the core reset from the north band, the counts to mid height)
# come out of placement with weak buffering, so setup is repaired here and the moved
# cells are legalized again. Hold waits for the clock tree.
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# SUPPLIES
global_connect
