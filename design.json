{
  "top": "askim_chip",
  "files": [
    "rtl/askim_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/pin_gate.sv",
    "rtl/test_mux.sv",
    "rtl/adc_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/channel.sv",
    "rtl/event_arbiter.sv",
    "rtl/event_pipeline.sv",
    "rtl/mbist_collar.sv",
    "rtl/buffer_ctrl.sv",
    "rtl/output_unit.sv",
    "rtl/ring_if.sv",
    "rtl/config_regs.sv",
    "rtl/mbist.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_ctrl.sv",
    "rtl/askim_core.sv",
    "rtl/askim_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "adc_dclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "askim_tb",
    "files": ["model/askim_model.sv", "tb/sram_fault_pkg.sv", "tb/askim_tb.sv"],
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
  "model": "model/askim_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/askim_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
