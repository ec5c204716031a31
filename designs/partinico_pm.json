{
  "top": "partinico_pm",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_256x16.v",
    "rtl/sram_sp_256x32.v",
    "rtl/sram_sp_256x64.v",
    "rtl/sram_dp_256x32.v",
    "rtl/partinico_pm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "partinico_pm_tb",
    "files": ["tb/partinico_pm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partinico.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partinico_pm/config.mk",
    "sdc": ["constraints/partinico_pm.func.sdc"]
  },
  "goal": {"figure": "bench_lane_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
