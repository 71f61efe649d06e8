include = "signoff/tieke_dcg_eco1.limits.toml"
design = "designs/tieke_dcg_eco1.json"
patience = 4

[vars]
tile_views = "build/flow/views"

# The workload run loads the tables for most of its length, so the top's power is taken
# over the streaming window that the bench prints.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The patched RTL's synthesis, and the layout of the ECO on the routed 1.1 top
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/tieke_dcg/base/6_final.odb"
gds = "build/eco/flow/results/asap7/tieke_dcg/base/6_final.gds"

# The ECO starts from the final 1.1 top and keeps its pins, outline, placement and clock
# tree. Excepted, each for its reason:
# - the thirteen added registers are new sinks of the clock tree (CTRL.DWA_OFF on the gated
#   clock of CTRL.MUTE, the edge-0 flag on feeder 3's gated clock, the edge-1 to edge-11
#   flags on the run flags' gated clock);
# - the logic difference removes no gate, so no removed cell is listed.
[frozen]
start = "build/flow_top/results/asap7/tieke_dcg/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_mute_control.dwa_off*", "u_feeder_3.sample_dwa_off*", "u_dwa.dwa_off_held*"]
reason = "the added CTRL.DWA_OFF register and DWA_OFF flag pipeline are new clock sinks"

# ECO GOALS
# No 1.1 cell moves. The cells added are those of the logic difference: 13 registers,
# 112 force gates, 12 reset gates of the flag stages, 9 buffers of the force fan-out, one
# buffer on the wire from CTRL.DWA_OFF to feeder 3 and 14 gates of the CTRL write and read
# logic, 161 in all, and at most one hold buffer for
# each of the 26 data and scan inputs of the new registers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 187

# The nets rerouted are those that the patch creates or reconnects (292, written by
# eco-patch), the held nets with metal within 50 nm of a new cell's pins or obstructions
# (59, found before routing, since the new registers have M2 pins where 1.1 wires ran over
# free sites), and at most 29 more (a tenth of the patch's nets) that the router or the
# splice's DRC check names in a violation against held wiring.
[[goal]]
figure = "nets_rerouted"
max = 380
