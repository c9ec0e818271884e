{
  "top": "beam",
  "files": ["rtl/beam.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 13.02, "target_ns": 13.02}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/beam/config.mk", "sdc": ["constraints/beam_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
