{
  "top": "clos_sch",
  "files": [
    "rtl/clos_pkg.sv",
    "rtl/sram/fakeregfile_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/rr_arbiter.sv",
    "rtl/counter_ram.sv",
    "rtl/notice_intake.sv",
    "rtl/im_dispatcher.sv",
    "rtl/cm_stage.sv",
    "rtl/cell_timer.sv",
    "rtl/config_builder.sv",
    "rtl/pass_pipe.sv",
    "rtl/ring_port.sv",
    "rtl/ring_core_side.sv",
    "rtl/ring_node.sv",
    "rtl/clos_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clos_sch_tb",
    "files": [
      "tb/clos_sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backlog",
      "+test=permutation",
      "+test=priority_bp",
      "+test=saturation",
      "+test=hazard",
      "+test=starvation",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enables"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/clos_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/clos_sch_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "An Asynchronous Routing Algorithm for Clos Networks",
      "Parallel Routing Algorithms in Benes-Clos Networks"
    ]
  }
}
