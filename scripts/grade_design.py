#!/usr/bin/env python3
"""Writes the design file of a speed grade.

usage: grade_design.py DESIGN OUT PERIOD_NS CONFIG SDC...

The grade takes DESIGN's sources as they are. Its core clock gets PERIOD_NS and every other
clock keeps its ratio to the core clock; the flow entry names the grade's setup and
constraint files.
"""
import json
import sys

design_file, out, period, config = sys.argv[1:5]
sdc_files = sys.argv[5:]
period = float(period)

with open(design_file) as handle:
    design = json.load(handle)

clocks = {clock["port"]: clock for clock in design["clocks"]}
core = clocks["clk"]["period_ns"]
for clock in design["clocks"]:
    ratio = clock["period_ns"] / core
    clock["period_ns"] = round(period * ratio, 4)
    clock["target_ns"] = round(period * ratio, 4)
design["flow"] = {"config": config, "sdc": sdc_files}

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
