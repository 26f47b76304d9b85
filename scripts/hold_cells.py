#!/usr/bin/env python3
"""Delay, area and leakage of the kit's buffers and hold buffers, read from its Liberty."""
import gzip
import os
import re
import sys

CELLS = ["BUFx2", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
SLEW_PS = 10.0
LOAD_FF = 2.88


def library(corner, vt):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                        f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
    with gzip.open(path, "rt") as handle:
        return handle.read()


def cell_text(text, name):
    start = re.search(r"\n\s*cell\s*\(\s*" + re.escape(name) + r"\s*\)\s*\{", text)
    if not start:
        raise ValueError(f"no cell {name}")
    depth = 0
    for index in range(text.index("{", start.start()), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start.start():index]
    raise ValueError(f"cell {name} does not close")


def table_value(cell, kind):
    group = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", cell, re.S).group(1)
    slews = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', group).group(1).split(",")]
    loads = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', group).group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1))
    values = [[float(value) for value in row.split(",")] for row in rows]
    return interpolate(slews, loads, values, SLEW_PS, LOAD_FF)


def bracket(axis, point):
    if not axis[0] <= point <= axis[-1]:
        raise ValueError(f"{point} lies outside the table's index {axis[0]} to {axis[-1]}")
    upper = next(index for index in range(1, len(axis)) if point <= axis[index])
    share = (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return upper - 1, upper, share


def interpolate(slews, loads, values, slew, load):
    row_low, row_high, row_share = bracket(slews, slew)
    column_low, column_high, column_share = bracket(loads, load)
    low = values[row_low][column_low] + column_share * (values[row_low][column_high] - values[row_low][column_low])
    high = values[row_high][column_low] + column_share * (values[row_high][column_high] - values[row_high][column_low])
    return low + row_share * (high - low)


def main():
    print(f"Kit buffers, RVT, delay at {SLEW_PS:g} ps input slew and {LOAD_FF:g} fF load (mean of rise and fall),")
    print("written by scripts/hold_cells.py (make hold-cells) from the kit's Liberty")
    print()
    print(f"{'Cell':10s} {'Area um2':>9s} {'FF ps':>7s} {'SS ps':>7s} {'ps/um2 FF':>10s} {'Leak FF nW':>11s} {'Leak SS nW':>11s}")
    try:
        texts = {corner: library(corner, "RVT") for corner in ("FF", "SS")}
        for name in CELLS:
            figures = {}
            for corner, text in texts.items():
                cell = cell_text(text, f"{name}_ASAP7_75t_R")
                area = float(re.search(r"area\s*:\s*([\d.]+)", cell).group(1))
                leakage = re.findall(r"leakage_power\s*\(\)\s*\{\s*value\s*:\s*([\d.]+);\s*related_pg_pin\s*:\s*VDD", cell)
                if len(leakage) != 1:
                    raise ValueError(f"{name} at {corner}: {len(leakage)} unconditional leakage values")
                delay = (table_value(cell, "cell_rise") + table_value(cell, "cell_fall")) / 2
                figures[corner] = (area, delay, float(leakage[0]) / 1000)
            area = figures["FF"][0]
            print(f"{name:10s} {area:9.4f} {figures['FF'][1]:7.1f} {figures['SS'][1]:7.1f} "
                  f"{figures['FF'][1] / area:10.0f} {figures['FF'][2]:11.3f} {figures['SS'][2]:11.3f}")
    except (KeyError, OSError, ValueError, AttributeError) as error:
        print(f"FAIL hold cells: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
