{
  "top": "adccal_tile",
  "files": [
    "rtl/adccal_pkg.sv",
    "rtl/adccal_clock_gate.sv",
    "rtl/adccal_tile_accumulator.sv",
    "rtl/adccal_tile_slice.sv",
    "rtl/adccal_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": null,
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/adccal_tile/setup.tcl", "sdc": ["constraints/adccal_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
