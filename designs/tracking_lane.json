{
  "top": "tracking_lane",
  "files": [
    "rtl/lane_cic.v",
    "rtl/lane_loop_filter.v",
    "rtl/lane_lowpass.v",
    "rtl/lane_mixer.v",
    "rtl/lane_nco.v",
    "rtl/lane_pilot.v",
    "rtl/lane_vector.v",
    "rtl/tracking_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "partinico_pm_tb",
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
      "rtl/load_control.v",
      "rtl/pilot_unit.v",
      "rtl/record_writer.v",
      "rtl/reset_sync.v",
      "rtl/spine_lane.v",
      "rtl/sram_dp_256x32.v",
      "rtl/stream_collect.v",
      "rtl/tap_select.v",
      "rtl/partinico_pm.v",
      "tb/partinico_pm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.gen_lane[0].u_lane",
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
  "model": "model/lane.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tracking_lane/config.mk",
    "sdc": [
      "constraints/tracking_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
