{
  "top": "dhulera_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x32.sv",
    "rtl/dpd_cmul.sv",
    "rtl/dpd_bin_accumulator.sv",
    "rtl/dpd_tap.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_actuator.sv",
    "rtl/dpd_delay_line.sv",
    "rtl/dpd_error.sv",
    "rtl/dpd_lo_canceller.sv",
    "rtl/dpd_band.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_apb_bridge.sv",
    "rtl/dhulera_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dhulera_dpd_tb",
    "files": ["tb/dhulera_dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=forward",
      "+case=tables",
      "+case=reset_clk",
      "+case=reset_apb",
      "+case=reset_phase",
      "+case=settings",
      "+case=saturation",
      "+case=gaps",
      "+case=loop_delay",
      "+case=bypass_learn"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/dhulera_dpd_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
