include = "signoff/dcg_tile.limits.toml"
design = "designs/dcg_tile.json"

[files]
synth = "build/flow/results/asap7/dcg_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dcg_tile/base/6_final.odb"
gds = "build/flow/results/asap7/dcg_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcg_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcg_tile/shift.sdc"]

# The bench runs the tile inside the whole design, which holds the SRAMs.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after synthesis"
