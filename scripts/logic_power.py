#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TILES = 8


class LogicPowerError(Exception):
    pass


def fail(message):
    raise LogicPowerError(message)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as file:
            return json.load(file)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def power_items(report, path):
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    run = re.search(r"on the run (\S+?),", items.get("total", ""))
    period = re.search(r"signs it off at ([\d.]+) ns", items.get("period/clk", ""))
    if not run or not period:
        fail(f"{path}: the power check names no run or clk period")
    window = next((note for note in check.get("notes", []) if note.startswith("activity is counted")), "")
    return run.group(1), float(period.group(1)), window


def measure(top, tile, label):
    top_census = read_json(os.path.join(top, "census.json"))
    if top_census.get("level") != "top":
        fail(f"{top}/census.json is not a census of a top")
    top_run, top_period, top_window = power_items(read_json(os.path.join(top, "report.json")), top)
    tile_report = read_json(os.path.join(tile, "report.json"))
    tile_run, tile_period, tile_window = power_items(tile_report, tile)
    if top_run != tile_run:
        fail(f"the top ran {top_run} and the tile {tile_run}")
    if bool(top_window) != bool(tile_window):
        fail("one level is counted over a window and the other over the whole run")
    if abs(top_period - tile_period) > 1e-6:
        fail(f"the top is signed off at {top_period} ns and the tile at {tile_period} ns")
    figures = tile_report.get("figures", {})
    if "power_mw" not in figures or "leakage_power_mw" not in figures:
        fail(f"{tile}/report.json has no power_mw and leakage_power_mw")
    tiles = top_census["separate"]["tiles"]
    if tiles != TILES:
        fail(f"the top holds {tiles} tiles, not {TILES}")

    units = {unit: entry for unit, entry in top_census["units"].items() if unit not in ("macros", "tiles")}
    result = {
        "label": label, "top": os.path.abspath(top), "tile": os.path.abspath(tile),
        "run": top_run, "period_ns": top_period, "top_window": top_window, "tile_window": tile_window,
        "top_own_mw": top_census["logic_mw"],
        "top_own_leakage_mw": sum(entry["leakage"] for entry in units.values()),
        "tile_mw": figures["power_mw"], "tile_leakage_mw": figures["leakage_power_mw"], "tiles": tiles,
        "top_counted_tile_mw": top_census["separate"]["tile_mw"],
        "excluded_macros_mw": top_census["separate"]["liberty_macros_mw"] + top_census["separate"]["allowance_mw"],
        "top_units_mw": {unit: entry["total"] for unit, entry in units.items()},
    }
    tile_census = os.path.join(tile, "census.json")
    if os.path.isfile(tile_census):
        tile_units = read_json(tile_census)["units"]
        result["tile_units_mw"] = {unit: entry["total"] for unit, entry in tile_units.items()}
    result["logic_mw"] = result["top_own_mw"] + tiles * result["tile_mw"]
    return result


def render_measure(result):
    lines = [f"Logic power of {result['label'] or result['top']}, run {result['run']}, "
             f"clk at {result['period_ns']} ns", ""]
    lines.append(f"{'top own cells (census, macros and tiles excluded)':52s} {result['top_own_mw']:9.3f} mW")
    tile = f"tile, its own run {result['run']}"
    lines.append(f"{tile:52s} {result['tile_mw']:9.3f} mW")
    tiles = f"{result['tiles']} tiles"
    lines.append(f"{tiles:52s} {result['tiles'] * result['tile_mw']:9.3f} mW")
    lines.append(f"{'logic power':52s} {result['logic_mw']:9.3f} mW")
    lines += ["", f"Top folder {result['top']}", f"Tile folder {result['tile']}"]
    if result["top_window"] or result["tile_window"]:
        lines.append(f"Top window: {result['top_window'] or 'the whole run'}")
        lines.append(f"Tile window: {result['tile_window'] or 'the whole run'}")
    lines.append(f"The top's own sign-off counts each tile with {result['top_counted_tile_mw']:.3f} mW "
                 f"and the macros with {result['excluded_macros_mw']:.3f} mW, neither of which is used here.")
    lines.append(f"Leakage: top own cells {1e3 * result['top_own_leakage_mw']:.2f} uW, "
                 f"tile {1e3 * result['tile_leakage_mw']:.2f} uW")
    return "\n".join(lines) + "\n"


def change(before, after):
    if before == 0:
        return "     -"
    return f"{100 * (after - before) / before:+6.1f}%"


def render_compare(before, after):
    lines = [f"Logic power, {before['label'] or before['top']} against {after['label'] or after['top']}, "
             f"run {after['run']}", ""]
    head = f"{'':30s} {before['label'][:16] or 'before':>16s} {after['label'][:16] or 'after':>16s} {'change':>8s}"
    rows = [("top own cells (mW)", "top_own_mw", 1.0), ("tile (mW)", "tile_mw", 1.0),
            ("logic power (mW)", "logic_mw", 1.0), ("top own leakage (uW)", "top_own_leakage_mw", 1e3),
            ("tile leakage (uW)", "tile_leakage_mw", 1e3)]
    lines.append(head)
    for title, key, scale in rows:
        lines.append(f"{title:30s} {scale * before[key]:16.3f} {scale * after[key]:16.3f} "
                     f"{change(before[key], after[key]):>8s}")
    for key, title in [("top_units_mw", "Top units (mW)"), ("tile_units_mw", "Tile units (mW)")]:
        if key not in before or key not in after:
            continue
        lines += ["", title, head]
        for unit in list(dict.fromkeys(list(before[key]) + list(after[key]))):
            first, second = before[key].get(unit, 0.0), after[key].get(unit, 0.0)
            lines.append(f"{unit:30s} {first:16.4f} {second:16.4f} {change(first, second):>8s}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Logic power of the block: the top's own cells and eight tiles")
    commands = parser.add_subparsers(dest="command", required=True)
    measure_parser = commands.add_parser("measure")
    measure_parser.add_argument("--top", required=True, help="sign-off folder of the top, with its census")
    measure_parser.add_argument("--tile", required=True, help="sign-off folder of the tile's run of the workload")
    measure_parser.add_argument("--label", default="")
    measure_parser.add_argument("--json", help="file for the result")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("before", help="result of measure, e.g. release 1.4")
    compare_parser.add_argument("after", help="result of measure of the new revision")
    arguments = parser.parse_args()

    try:
        if arguments.command == "measure":
            result = measure(arguments.top, arguments.tile, arguments.label)
            text = render_measure(result)
            if arguments.json:
                with open(arguments.json, "w") as file:
                    json.dump(result, file, indent=1)
        else:
            before, after = read_json(arguments.before), read_json(arguments.after)
            for result, path in ((before, arguments.before), (after, arguments.after)):
                if "logic_mw" not in result:
                    fail(f"{path} is not a logic power result")
            if before["run"] != after["run"] or before["period_ns"] != after["period_ns"]:
                fail(f"{arguments.before} and {arguments.after} differ in run or clk period")
            text = render_compare(before, after)
    except (LogicPowerError, KeyError) as error:
        print(f"FAIL logic power: {error}")
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
