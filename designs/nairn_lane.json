{
  "top": "nairn_lane",
  "files": ["rtl/nairn_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/nairn_codec.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/nairn_lane/config.mk", "sdc": ["constraints/nairn_lane/func.sdc"]},
  "goal": {"figure": "bench_rd_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
