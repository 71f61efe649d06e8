source $::env(FLOW_COMMON)/scan.tcl

# SPARE CELLS
# Made before the chains are stitched, so the spare flops join the chains of their neighbours.
source $::env(TILE_FLOW)/spares.tcl

# SCAN CHAINS
scan_stitch_chains scan_in scan_out 8
estimate_parasitics -placement
