{
  "top": "guastalla_ec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/history_ram.sv",
    "rtl/coefficient_ram.sv",
    "rtl/input_stage.sv",
    "rtl/history.sv",
    "rtl/carry_save_compressor.sv",
    "rtl/lane.sv",
    "rtl/reduction.sv",
    "rtl/update_engine.sv",
    "rtl/reg_port_cfg.sv",
    "rtl/reg_port_core.sv",
    "rtl/guastalla_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.887784, "target_ns": 0.887784},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "guastalla_ec_tb",
    "files": ["tb/guastalla_ec_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=coef_idle",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=delays",
      "+test=streams",
      "+test=switch",
      "+test=extremes",
      "+test=port_update",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/guastalla_model.py",
  "macros": ["fakeram7_256x32", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/guastalla_ec/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
