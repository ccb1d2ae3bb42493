{
  "top": "rsd_lookup",
  "files": [
    "rtl/rsd_lookup*.sv",
    "rtl/rsd_sram_256x64.sv",
    "rtl/rsd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "exuma_rsd_tb",
    "files": [
      "rtl/exuma_rsd.sv",
      "rtl/rsd_ahb*.sv",
      "rtl/rsd_bank*.sv",
      "rtl/rsd_launch*.sv",
      "rtl/rsd_regs*.sv",
      "rtl/rsd_reset*.sv",
      "rtl/rsd_sync.sv",
      "rtl/rsd_xbar*.sv",
      "rtl/rsd_sram_256x128.sv",
      "tb/rsd_tb_pkg.sv",
      "tb/rsd_tb_ahb_checker.sv",
      "tb/exuma_rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rsd_table.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lookup",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsd_lookup/config.mk",
    "sdc": [
      "flow/constraints/rsd_lookup_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
