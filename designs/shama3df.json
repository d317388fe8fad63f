{
  "top": "shama3df",
  "files": [
    "rtl/shama3df_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/metal_revision.sv",
    "rtl/xt_sram.sv",
    "rtl/xt_port.sv",
    "rtl/geometry_unit.sv",
    "rtl/arc_length_unit.sv",
    "rtl/coefficient_engine.sv",
    "rtl/hit_unit.sv",
    "rtl/z_fit.sv",
    "rtl/fit_lane.sv",
    "rtl/t0_solver.sv",
    "rtl/seg_unpack.sv",
    "rtl/event_seq.sv",
    "rtl/trk_format.sv",
    "rtl/core_link.sv",
    "rtl/apb_regs.sv",
    "rtl/shama3df.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.86,
      "target_ns": 7.86
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shama3df_tb",
    "files": [
      "tb/shama3df_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=bunched",
      "+test=commit",
      "+test=table",
      "+test=core_reset_busy",
      "+test=apb_reset",
      "+test=reset_edges",
      "+test=protocol",
      "+test=random",
      "+test=mask",
      "+test=mask_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shama3df_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/shama3df.sdc",
      "constraints/layout_scan.sdc"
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
