{
  "top": "tieke_dcg",
  "files": [
    "build/eco/src/rtl/common/dcg_pkg.sv",
    "build/eco/src/rtl/common/dcg_clock_gate.sv",
    "build/eco/src/rtl/common/dcg_sync_2ff.sv",
    "build/eco/src/rtl/common/dcg_reset_sync.sv",
    "build/eco/src/rtl/tile/dcg_booth_row.sv",
    "build/eco/src/rtl/tile/dcg_csa_tree.sv",
    "build/eco/src/rtl/tile/dcg_product_sum.sv",
    "build/eco/src/rtl/tile/dcg_rotate_level.sv",
    "build/eco/src/rtl/tile/dcg_scaled_compare.sv",
    "build/eco/src/rtl/tile/dcg_slot_code.sv",
    "build/eco/src/rtl/tile/dcg_stage_clock.sv",
    "build/eco/src/rtl/tile/dcg_table_address.sv",
    "build/eco/src/rtl/tile/dcg_tan_product.sv",
    "build/eco/src/rtl/tile/dcg_thermometer.sv",
    "build/eco/src/rtl/tile/dcg_tile.sv",
    "build/eco/src/rtl/top/dcg_bridge_core.sv",
    "build/eco/src/rtl/top/dcg_bridge_csr.sv",
    "build/eco/src/rtl/top/dcg_csr_regs.sv",
    "build/eco/src/rtl/top/dcg_dwa.sv",
    "build/eco/src/rtl/top/dcg_dwa_slot.sv",
    "build/eco/src/rtl/top/dcg_feeder.sv",
    "build/eco/src/rtl/top/dcg_mute_control.sv",
    "build/eco/src/rtl/top/dcg_table.sv",
    "build/eco/src/rtl/top/dcg_table_engine.sv",
    "build/eco/src/rtl/top/tieke_dcg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
      "build/eco/src/model/dcg_model_pkg.sv",
      "build/eco/src/tb/tieke_dcg_tb.sv"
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
