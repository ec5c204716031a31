{
  "top": "tracking_lane",
  "files": [
    "rtl/tracking_lane.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "partinico_pm_tb",
    "files": [
      "rtl/sync_bit.v",
      "rtl/reset_sync.v",
      "rtl/clock_gate.v",
      "rtl/sram_sp_256x16.v",
      "rtl/sram_sp_256x32.v",
      "rtl/sram_sp_256x64.v",
      "rtl/sram_dp_256x32.v",
      "rtl/partinico_pm.v",
      "tb/partinico_pm_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.gen_lane[0].u_lane",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tracking_lane/config.mk",
    "sdc": ["constraints/tracking_lane.func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
