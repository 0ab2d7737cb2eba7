{
  "top": "smap",
  "files": [
    "rtl/smap_pkg.sv",
    "rtl/smap_clock_gate.sv",
    "rtl/smap_sync.sv",
    "rtl/smap_sync_clear.sv",
    "rtl/smap_reset_sync.sv",
    "rtl/smap_lane.sv",
    "rtl/smap_tile.sv",
    "rtl/smap_cfg_port.sv",
    "rtl/smap_regs.sv",
    "rtl/smap_ptable.sv",
    "rtl/smap_fec_port.sv",
    "rtl/smap_bitbuf_column.sv",
    "rtl/smap_bitbuf.sv",
    "rtl/smap_credit_loop.sv",
    "rtl/smap_window.sv",
    "rtl/smap_rotate.sv",
    "rtl/smap_carry.sv",
    "rtl/smap_slice.sv",
    "rtl/smap_symbol_tag.sv",
    "rtl/smap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smap_tb",
    "files": [
      "model/smap_model.sv",
      "tb/smap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lanes",
      "+test=starve",
      "+test=table_busy",
      "+test=core_reset",
      "+test=core_reset_port",
      "+test=commit",
      "+test=cfg_reset",
      "+test=cfg_reset_requests",
      "+test=starve +seed=2",
      "+test=rates +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smap_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "smap_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smap.tcl",
    "sdc": [
      "constraints/smap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
