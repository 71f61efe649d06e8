include = "signoff/tieke_dcg_eco2.limits.toml"
design = "designs/tieke_dcg_eco2.json"
patience = 4

[vars]
tile_views = "build/flow/views"

# The workload run loads the tables for most of its length, so the top's power is taken
# over the streaming window that the bench prints.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The patched RTL's synthesis, and the metal-only change on the routed 1.3 top
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/tieke_dcg/base/6_final.odb"
gds = "build/eco/flow/results/asap7/tieke_dcg/base/6_final.gds"

# The change starts from the final 1.3 top and keeps its base layers (the same cells,
# fill included, in the same places), clock tree, pins, pin order and outline. Only the
# connections of spare cells and of the gates whose inputs the fix takes change.
[frozen]
start = "build/flow_top/results/asap7/tieke_dcg/base/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# NETS REROUTED
# Set from the patch before the first route: the 26 nets that eco/spare_patch.txt creates
# or reconnects, the 34 held nets with metal within 50 nm of the pins or obstructions of
# the 25 cells whose connections change (flow/eco/near_nets.py on the patched 1.3 DEF),
# and 12 more, the held nets that the router and the splice's DRC check released in
# Release 1.2 (runs/018: one in the first session, eleven after the second).
[[goal]]
figure = "nets_rerouted"
max = 72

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
