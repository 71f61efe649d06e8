{
  "top": "tieke_dcg",
  "files": [
    "rtl/common/dcg_pkg.sv",
    "rtl/common/dcg_clock_gate.sv",
    "rtl/common/dcg_sync_2ff.sv",
    "rtl/common/dcg_reset_sync.sv",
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
    "rtl/tile/dcg_tile.sv",
    "rtl/top/dcg_bridge_core.sv",
    "rtl/top/dcg_bridge_csr.sv",
    "rtl/top/dcg_csr_regs.sv",
    "rtl/top/dcg_dwa.sv",
    "rtl/top/dcg_dwa_slot.sv",
    "rtl/top/dcg_feeder.sv",
    "rtl/top/dcg_mute_control.sv",
    "rtl/top/dcg_reset_register.sv",
    "rtl/top/dcg_table.sv",
    "rtl/top/dcg_table_engine.sv",
    "rtl/top/tieke_dcg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_csr",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tieke_dcg_tb",
    "files": [
      "model/dcg_model_pkg.sv",
      "tb/tieke_dcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sectors",
      "+test=workload",
      "+test=fullscale",
      "+test=table",
      "+test=mute",
      "+test=refusals",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=min_resets +seed=1",
      "+test=min_resets +seed=2",
      "+test=random +seed=3",
      "+test=flush +csr_period_ns=0.75"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dcg_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "dcg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tieke_dcg/config.mk",
    "sdc": [
      "constraints/tieke_dcg/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
