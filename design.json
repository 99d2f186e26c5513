{
  "top": "titanite_vtx",
  "files": [
    "rtl/titanite_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/rst_sync.sv",
    "rtl/cg_cell.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/trk_rx.sv",
    "rtl/lin.sv",
    "rtl/tstore.sv",
    "rtl/lane.sv",
    "rtl/norm.sv",
    "rtl/solver.sv",
    "rtl/wstore.sv",
    "rtl/vstate.sv",
    "rtl/res_tx.sv",
    "rtl/regs.sv",
    "rtl/sched.sv",
    "rtl/titanite_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "titanite_vtx_tb",
    "files": [
      "tb/titanite_vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=registers",
      "+test=settings",
      "+test=enable_clear",
      "+test=core_reset",
      "+test=port_reset",
      "+test=framing",
      "+test=meet +seed=3 +ready_pct=5",
      "+test=reset_edges",
      "+test=read_reset",
      "+test=reset_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/titanite_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATLAS FTK: a very complex custom super computer"
    ]
  }
}
