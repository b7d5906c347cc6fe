{
  "top": "askim_chip",
  "files": [
    "build/mend_a/src/rtl/askim_pkg.sv",
    "build/mend_a/src/rtl/sram_256x64.sv",
    "build/mend_a/src/rtl/sram_256x32.sv",
    "build/mend_a/src/rtl/clock_gate.sv",
    "build/mend_a/src/rtl/clock_mux.sv",
    "build/mend_a/src/rtl/sync_cell.sv",
    "build/mend_a/src/rtl/reset_sync.sv",
    "build/mend_a/src/rtl/pin_gate.sv",
    "build/mend_a/src/rtl/test_mux.sv",
    "build/mend_a/src/rtl/adc_capture.sv",
    "build/mend_a/src/rtl/sample_fifo.sv",
    "build/mend_a/src/rtl/channel.sv",
    "build/mend_a/src/rtl/event_arbiter.sv",
    "build/mend_a/src/rtl/event_pipeline.sv",
    "build/mend_a/src/rtl/mbist_collar.sv",
    "build/mend_a/src/rtl/buffer_ctrl.sv",
    "build/mend_a/src/rtl/output_unit.sv",
    "build/mend_a/src/rtl/ring_if.sv",
    "build/mend_a/src/rtl/config_regs.sv",
    "build/mend_a/src/rtl/mbist.sv",
    "build/mend_a/src/rtl/reset_ctrl.sv",
    "build/mend_a/src/rtl/clock_ctrl.sv",
    "build/mend_a/src/rtl/askim_core.sv",
    "build/mend_a/src/rtl/askim_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "adc_dclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "askim_tb",
    "files": [
      "build/mend_a/src/model/askim_model.sv",
      "build/mend_a/src/tb/sram_fault_pkg.sv",
      "build/mend_a/src/tb/askim_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=partial +seed=3",
      "+test=resets +seed=4",
      "+test=bist +seed=5",
      "+test=pileup +seed=6",
      "+test=grants +seed=7",
      "+test=overflow +seed=8",
      "+test=dpreset +seed=9",
      "+test=adcreset +seed=10",
      "+test=baseline +seed=11",
      "+test=tables +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/mend_a/src/model/askim_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/askim_150_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
