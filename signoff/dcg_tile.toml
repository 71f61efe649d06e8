include = "signoff/dcg_tile.limits.toml"
design = "designs/dcg_tile.json"
# The top's bench drives the eight tiles in the top's own run, so the tile has no extra bench.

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

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and their chains stitched after synthesis"

# Tile port budgets, derived from the pipeline in constraints/dcg_tile/func.sdc
[[timing.port]]
name = "iq_*"
input_ns = [0.0, 0.150]
against = "mean"

[[timing.port]]
name = "tbl_coef*"
input_ns = [0.0, 0.280]
against = "mean"

[[timing.port]]
name = "tbl_*"
output_ns = [-0.040, 0.300]
against = "mean"

[[timing.port]]
name = "dwa_start_*"
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "dwa_count_*"
output_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "cell_code*"
output_ns = [0.0, 0.381]
against = "mean"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.400]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4
