{
  "top": "scheat_ilx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/deskew_ram.sv",
    "rtl/lane_rx.sv",
    "rtl/deskew_buffer.sv",
    "rtl/port_aligner.sv",
    "rtl/reconfig_ctrl.sv",
    "rtl/crossbar.sv",
    "rtl/status_snapshot.sv",
    "rtl/ring_node.sv",
    "rtl/scheat_ilx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scheat_ilx_tb",
    "files": ["tb/scheat_ilx_tb_pkg.sv", "tb/fakeregfile_64x64.sv", "tb/scheat_ilx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=reconfig",
      "+test=commits",
      "+test=lanefail",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=gating",
      "+test=ring",
      "+test=receiver",
      "+test=lanes",
      "+test=ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": ["constraints/scheat_ilx_func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
