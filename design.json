{
  "top": "nairn_lce",
  "files": ["rtl/nairn_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "aclk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/nairn_top.py",
  "macros": ["fakeregfile_128x64", "nairn_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/nairn_lce/config.mk", "sdc": ["constraints/nairn_lce/func.sdc"]},
  "goal": {"figure": "bench_wr_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
