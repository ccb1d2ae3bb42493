{
  "top": "rsd_bank",
  "files": [
    "build/eco/tree/rtl/rsd_bank*.sv",
    "build/eco/tree/rtl/rsd_sram_256x128.sv",
    "build/eco/tree/rtl/rsd_clock_gate.sv"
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
      "build/eco/tree/rtl/exuma_rsd.sv",
      "build/eco/tree/rtl/rsd_ahb*.sv",
      "build/eco/tree/rtl/rsd_lookup*.sv",
      "build/eco/tree/rtl/rsd_launch*.sv",
      "build/eco/tree/rtl/rsd_regs*.sv",
      "build/eco/tree/rtl/rsd_reset*.sv",
      "build/eco/tree/rtl/rsd_sync.sv",
      "build/eco/tree/rtl/rsd_xbar*.sv",
      "build/eco/tree/rtl/rsd_sram_256x64.sv",
      "build/eco/tree/tb/rsd_tb_pkg.sv",
      "build/eco/tree/tb/rsd_tb_ahb_checker.sv",
      "build/eco/tree/tb/exuma_rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rsd_table.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsd_bank/config.mk",
    "sdc": [
      "flow/constraints/rsd_bank_func.sdc"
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
