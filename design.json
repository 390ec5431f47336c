{
  "top": "fowey_asu",
  "files": [
    "rtl/asu_pkg.sv",
    "rtl/asu_clock_gate.sv",
    "rtl/asu_reset_sync.sv",
    "rtl/asu_sync.sv",
    "rtl/asu_sram_256x64.sv",
    "rtl/asu_sram_256x128.sv",
    "rtl/asu_parent_buffer.sv",
    "rtl/asu_plane_buffer.sv",
    "rtl/asu_fp_sub.sv",
    "rtl/asu_delta.sv",
    "rtl/asu_booth_encode.sv",
    "rtl/asu_scheduler.sv",
    "rtl/asu_lane_prepare.sv",
    "rtl/asu_lane_booth_rows.sv",
    "rtl/asu_lane_compress42.sv",
    "rtl/asu_lane_tree.sv",
    "rtl/asu_lane_normalize.sv",
    "rtl/asu_lane_round.sv",
    "rtl/asu_lane.sv",
    "rtl/asu_output.sv",
    "rtl/asu_regs.sv",
    "rtl/fowey_asu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "fowey_asu_tb",
    "files": [
      "tb/fowey_asu_ref_pkg.sv",
      "tb/fowey_asu_tb_pkg.sv",
      "tb/fowey_asu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=triangles",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=limits",
      "+test=errors",
      "+test=fp",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fp32.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
