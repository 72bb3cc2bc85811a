{
  "top": "cls_core",
  "files": [
    "rtl/clock_gate.v",
    "rtl/cls_core.v",
    "rtl/core_regs.v",
    "rtl/decision.v",
    "rtl/labeler.v",
    "rtl/labeler_extract.v",
    "rtl/labeler_fifo.v",
    "rtl/labeler_lowest.v",
    "rtl/lane.v",
    "rtl/lane_array.v",
    "rtl/lane_first_set.v",
    "rtl/lane_popcount.v",
    "rtl/lane_select.v",
    "rtl/loader.v",
    "rtl/loader_popcount.v",
    "rtl/packer.v",
    "rtl/pruner.v",
    "rtl/pruner_screen.v",
    "rtl/reset_sync.v",
    "rtl/sram_sp.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jbig2_cls_tb",
    "files": [
      "rtl/axil_slave.v",
      "rtl/isolation_clamp.v",
      "rtl/jbig2_cls.v",
      "rtl/power_sequencer.v",
      "rtl/reset_sync_port.v",
      "tb/jbig2_cls_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=capacity",
      "+test=rotation",
      "+test=bypass",
      "+test=power",
      "+test=axil_reset",
      "+test=test_mode",
      "+test=limits",
      "+test=resets",
      "+test=registers",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core"
  },
  "spec": "doc/spec.rst",
  "model": "model/cls_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/synth.mk",
    "sdc": [
      "constraints/cls_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_component_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
