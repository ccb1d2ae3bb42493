{
  "top": "exuma_rsd",
  "files": [
    "build/eco/tree/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exuma_rsd_tb",
    "files": [
      "build/eco/tree/tb/rsd_tb_pkg.sv",
      "build/eco/tree/tb/rsd_tb_ahb_checker.sv",
      "build/eco/tree/tb/exuma_rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rsd_table.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=fill_during",
      "+test=launch_stall",
      "+test=waves",
      "+test=bins",
      "+test=stream",
      "+test=range",
      "+test=ahb",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "rsd_lookup",
    "rsd_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/exuma_rsd/config.mk",
    "sdc": [
      "flow/constraints/exuma_rsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_launch_rays_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
