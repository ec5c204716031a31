{
  "top": "partinico_pm",
  "files": [
    "rtl/acq_multiplier.v",
    "rtl/acq_butterfly.v",
    "rtl/acq_peak.v",
    "rtl/sram_sp_256x32.v",
    "rtl/sram_sp_256x64.v",
    "rtl/acq_engine.v",
    "rtl/sync_bit.v",
    "rtl/apb_slave.v",
    "rtl/clock_gate.v",
    "rtl/clock_control.v",
    "rtl/core_regs.v",
    "rtl/dec_multiply.v",
    "rtl/dec_round.v",
    "rtl/sram_sp_256x16.v",
    "rtl/dec_engine.v",
    "rtl/fifo_reader.v",
    "rtl/front_end.v",
    "rtl/lane_cic.v",
    "rtl/lane_loop_filter.v",
    "rtl/lane_lowpass.v",
    "rtl/lane_mixer.v",
    "rtl/lane_nco.v",
    "rtl/lane_pilot.v",
    "rtl/lane_vector.v",
    "rtl/load_control.v",
    "rtl/pilot_unit.v",
    "rtl/record_writer.v",
    "rtl/reset_sync.v",
    "rtl/spine_lane.v",
    "rtl/sram_dp_256x32.v",
    "rtl/stream_collect.v",
    "rtl/tap_select.v",
    "rtl/tracking_lane.v",
    "rtl/partinico_pm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "partinico_pm_tb",
    "files": [
      "tb/partinico_pm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=beat",
      "+test=rates",
      "+test=resets +seed=3",
      "+test=enable +seed=5",
      "+test=review +seed=7",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partinico.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tracking_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partinico_pm/config.mk",
    "sdc": [
      "constraints/partinico_pm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
