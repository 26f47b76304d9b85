#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib

TILES = 8
GRADES = {
    "1125": {"period_ns": 0.8888, "tile": "adccal_tile", "top": "adccal"},
    "1200": {"period_ns": 0.8333, "tile": "adccal_tile_1200", "top": "adccal_1200"},
}
WINDOWS = {"workload": "peak", "gaps": "typical"}
RAILS = ["VDD", "VSS"]
OUTSIDE_LOGIC = ("macros", "tiles")

NOTE = re.compile(r"^activity is counted from ([\d.]+) to ([\d.]+) ns of the run's [\d.]+$")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")

# The note gives six significant digits, so a bound a cycle off is 1e-4 of the window end or more.
BOUND_TOLERANCE = 1e-5


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as file:
            return json.load(file)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def read_window(windows, config, workload):
    path = os.path.join(windows, f"{config}.{workload}.toml")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path, "rb") as file:
            power = tomllib.load(file).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            fail(f"{path} has no power.{key}")
    if power["workload"] != f"test={workload}":
        fail(f"{path} windows the run {power['workload']}, not test={workload}")
    return {"file": path, "run": power["workload"], "from_ns": power["from_ns"], "to_ns": power["to_ns"]}


def same_bound(noted, committed):
    return abs(noted - committed) <= BOUND_TOLERANCE * max(abs(committed), 1.0)


# the power check of one run, held to the committed window and the grade's period
def power_check(folder, report, window, period):
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{folder}/report.json has no power check")
    if check.get("status") != "pass":
        fail(f"{folder}: the power check did not pass")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    run = re.search(r" on the run (\S+?),", items.get("total", ""))
    clock = re.search(r"signs it off at ([\d.]+) ns", items.get("period/clk", ""))
    if not run or not clock:
        fail(f"{folder}/report.json: the power check names no run or clk period")
    if run.group(1) != window["run"]:
        fail(f"{folder} measured the run {run.group(1)}, and {window['file']} windows {window['run']}")
    if abs(float(clock.group(1)) - period) > 1e-6:
        fail(f"{folder} signs clk off at {clock.group(1)} ns, not at the grade's {period} ns")
    notes = [NOTE.match(note) for note in check.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        fail(f"{folder}/report.json does not say over which window the activity is counted")
    start, end = float(notes[0].group(1)), float(notes[0].group(2))
    if not same_bound(start, window["from_ns"]) or not same_bound(end, window["to_ns"]):
        fail(f"{folder} counts activity from {start} to {end} ns, and {window['file']} "
             f"sets {window['from_ns']} to {window['to_ns']} ns")
    figures = report.get("figures", {})
    for key in ("power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{folder}/report.json has no {key}")
    return run.group(1), notes[0].group(0)


def read_census(folder, level, run, note, power_mw):
    census = read_json(os.path.join(folder, "census.json"))
    if census.get("level") != level:
        fail(f"{folder}/census.json is not a census of a {level}")
    if census.get("run") != run or census.get("window") != note:
        fail(f"{folder}/census.json is of another run or window than its report.json")
    if not math.isclose(census.get("signoff_power_mw") or 0.0, power_mw, rel_tol=1e-9):
        fail(f"{folder}/census.json is older than its report.json")
    units = {unit: entry for unit, entry in census.get("units", {}).items() if unit not in OUTSIDE_LOGIC}
    groups = census.get("groups", {})
    if not units or not groups:
        fail(f"{folder}/census.json has no units or groups")
    return census, units, groups


def read_drop(folder, report):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{folder}/report.json has no ir check that ran")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        found = DROP.match(items.get(f"drop/{rail}", ""))
        if not found:
            fail(f"{folder}/report.json: no drop/{rail} item that can be read")
        drops[rail] = {"pct": float(found.group(1)), "limit_pct": float(found.group(2)),
                       "mv": float(found.group(3)), "instance": found.group(4),
                       "at_um": [float(found.group(5)), float(found.group(6))]}
    return drops


def measure(grade, workload, tile, top, windows):
    if grade not in GRADES:
        fail(f"no grade {grade}")
    if workload not in WINDOWS:
        fail(f"no workload {workload}")
    settings = GRADES[grade]
    tile_window = read_window(windows, settings["tile"], workload)
    top_window = read_window(windows, settings["top"], workload)

    # tile
    tile_report = read_json(os.path.join(tile, "report.json"))
    if tile_report.get("top") != "adccal_tile":
        fail(f"{tile} is not a run of the tile")
    run, note = power_check(tile, tile_report, tile_window, settings["period_ns"])
    tile_figures = tile_report["figures"]
    tile_census, tile_units, tile_groups = read_census(tile, "tile", run, note, tile_figures["power_mw"])

    # top
    top_report = read_json(os.path.join(top, "report.json"))
    if top_report.get("top") != "adccal":
        fail(f"{top} is not a run of the top")
    top_run, top_note = power_check(top, top_report, top_window, settings["period_ns"])
    top_census, top_units, top_groups = read_census(top, "top", top_run, top_note,
                                                    top_report["figures"]["power_mw"])
    tiles = top_census.get("separate", {}).get("tiles")
    if tiles != TILES:
        fail(f"{top}/census.json counts {tiles} tiles, not {TILES}")

    top_own = sum(entry["total"] for entry in top_units.values())
    tile_mw = tile_figures["power_mw"]
    record = {
        "release": None, "grade": grade, "workload": workload, "window": WINDOWS[workload], "run": run,
        "period_ns": settings["period_ns"],
        "windows_ns": {"tile": [tile_window["from_ns"], tile_window["to_ns"]],
                       "top": [top_window["from_ns"], top_window["to_ns"]]},
        "logic_mw": top_own + TILES * tile_mw, "top_own_mw": top_own, "tile_mw": tile_mw, "tiles": TILES,
        "leakage_mw": {"tile": tile_figures["leakage_power_mw"],
                       "top_own": sum(entry["leakage"] for entry in top_units.values())},
        "logic_groups_mw": {group: top_groups[group]["total"] + TILES * tile_groups.get(group, {}).get("total", 0.0)
                            for group in top_groups},
        "top": {"folder": os.path.abspath(top), "design": top_report.get("name"),
                "units_mw": {unit: entry["total"] for unit, entry in top_units.items()},
                "groups_mw": {group: entry["total"] for group, entry in top_groups.items()}},
        "tile": {"folder": os.path.abspath(tile), "design": tile_report.get("name"),
                 "units_mw": {unit: entry["total"] for unit, entry in tile_units.items()},
                 "groups_mw": {group: entry["total"] for group, entry in tile_groups.items()}},
    }
    if abs(tile_census["logic_mw"] - tile_mw) > 1e-3 * tile_mw:
        fail(f"{tile}: the census makes {tile_census['logic_mw']:.4f} mW and sign-off {tile_mw:.4f}")
    if workload == "workload":
        record["drop"] = read_drop(top, top_report)
    return record


# the same record with every power figure scaled, the windows and drops kept
def scaled(record, factor):
    copy = json.loads(json.dumps(record))
    for key in ("logic_mw", "top_own_mw", "tile_mw"):
        copy[key] *= factor
    for table in (copy["leakage_mw"], copy["logic_groups_mw"], copy["top"]["units_mw"], copy["top"]["groups_mw"],
                  copy["tile"]["units_mw"], copy["tile"]["groups_mw"]):
        for key in table:
            table[key] *= factor
    return copy


def write(path, record):
    with open(path, "w") as file:
        json.dump(record, file, indent=1)
        file.write("\n")


def summary(record):
    line = (f"release {record['release']} {record['grade']} {record['workload']}: logic {record['logic_mw']:.3f} mW "
            f"(top own {record['top_own_mw']:.3f}, tile {record['tile_mw']:.4f}), leakage tile "
            f"{1e3 * record['leakage_mw']['tile']:.2f} uW, top own {1e3 * record['leakage_mw']['top_own']:.2f} uW")
    for rail, drop in record.get("drop", {}).items():
        line += f", {rail} {drop['pct']}% {drop['mv']} mV at {drop['instance']}"
    return line


def main():
    parser = argparse.ArgumentParser(description="Record of the block's logic power on one window")
    commands = parser.add_subparsers(dest="command", required=True)
    record_parser = commands.add_parser("record")
    record_parser.add_argument("--release", required=True)
    record_parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    record_parser.add_argument("--workload", required=True, choices=sorted(WINDOWS))
    record_parser.add_argument("--tile", required=True, help="sign-off folder of the tile's run, with its census")
    record_parser.add_argument("--top", required=True, help="sign-off folder of the top's run, with its census")
    record_parser.add_argument("--windows", default="signoff/windows")
    record_parser.add_argument("--out", required=True, help="folder of the records")
    scale_parser = commands.add_parser("scale", help="copy of the records with the power figures scaled")
    scale_parser.add_argument("source")
    scale_parser.add_argument("out")
    scale_parser.add_argument("factor", type=float)
    arguments = parser.parse_args()

    try:
        if arguments.command == "record":
            record = measure(arguments.grade, arguments.workload, arguments.tile, arguments.top, arguments.windows)
            record["release"] = arguments.release
            record = {"written_by": f"scripts/power_record.py from {os.path.abspath(arguments.tile)} and "
                                    f"{os.path.abspath(arguments.top)}", **record}
            os.makedirs(arguments.out, exist_ok=True)
            name = f"release_{arguments.release}_{arguments.grade}_{arguments.workload}.json"
            write(os.path.join(arguments.out, name), record)
            print(summary(record))
        else:
            names = sorted(name for name in os.listdir(arguments.source) if re.match(r"release_.*\.json$", name))
            if not names:
                fail(f"{arguments.source} holds no records")
            os.makedirs(arguments.out, exist_ok=True)
            for name in names:
                source = os.path.join(arguments.source, name)
                record = scaled(read_json(source), arguments.factor)
                record["written_by"] = f"scripts/power_record.py scale {arguments.factor} from {source}"
                write(os.path.join(arguments.out, name), record)
                print(f"{name}: logic {record['logic_mw']:.3f} mW")
    except (RecordError, OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL power record: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
