{
  "top": "dcg_tile",
  "files": [
    "rtl/common/dcg_pkg.sv",
    "rtl/common/dcg_clock_gate.sv",
    "rtl/tile/dcg_booth_row.sv",
    "rtl/tile/dcg_csa_tree.sv",
    "rtl/tile/dcg_product_sum.sv",
    "rtl/tile/dcg_rotate_level.sv",
    "rtl/tile/dcg_scaled_compare.sv",
    "rtl/tile/dcg_slot_code.sv",
    "rtl/tile/dcg_stage_clock.sv",
    "rtl/tile/dcg_table_address.sv",
    "rtl/tile/dcg_tan_product.sv",
    "rtl/tile/dcg_thermometer.sv",
    "rtl/tile/dcg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcg_tile_tb",
    "files": [
      "model/dcg_model_pkg.sv",
      "tb/dcg_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sectors",
      "+test=rounding",
      "+test=mixed",
      "+test=gaps",
      "+test=gaps +seed=2",
      "+test=gaps_live +seed=3",
      "+test=reset",
      "+test=reset +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dcg_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcg_tile/config.mk",
    "sdc": [
      "constraints/dcg_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 1
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
