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

[[mode]]
name = "func"
sdc = ["constraints/tieke_dcg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tieke_dcg/shift.sdc"]

# The kit's view ORs each write into the old word, so the project's own model stands in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "dcg_tile"
lef = "$tile_views/dcg_tile.lef"
gds = "build/flow/results/asap7/dcg_tile/base/6_final.gds"
lib = { slow = "$tile_views/dcg_tile_ss.lib", typical = "$tile_views/dcg_tile_tt.lib", fast = "$tile_views/dcg_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "outside reset pins, each taken into its domains through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_csr.request_level", "u_bridge_core.acknowledge_level"]
reason = "the register-port bridge's request and acknowledge levels, one two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_csr.request_write", "u_bridge_csr.request_addr", "u_bridge_csr.request_wdata", "u_bridge_core.acknowledge_error", "u_bridge_core.acknowledge_rdata"]
reason = "held stable while the synchronized request or acknowledge level that qualifies them is high"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after synthesis"

# Port budgets that the locked limits leave open: scan ports, shift mode, drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "iq_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cell_*"
modes = ["shift"]
output_ns = [0.0, 0.311]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
