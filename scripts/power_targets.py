#!/usr/bin/env python3
import argparse
import json
import os
import sys

from power_record import GRADES, RAILS, WINDOWS, RecordError, fail, measure, read_json, write

RELEASE = "1.4"
REDUCTION = {"workload": 0.06, "gaps": 0.10}
DROP_LIMIT_PCT = 1.9


def release_record(folder, grade, workload, new):
    path = os.path.join(folder, f"release_{RELEASE}_{grade}_{workload}.json")
    record = read_json(path)
    for key in ("grade", "workload", "run", "period_ns", "windows_ns"):
        if record.get(key) != new[key]:
            fail(f"{path} has {key} {record.get(key)}, and the new run {new[key]}")
    for key in ("logic_mw", "top_own_mw", "tile_mw"):
        if not isinstance(record.get(key), (int, float)) or record[key] <= 0:
            fail(f"{path} has no {key}")
    for level in ("tile", "top_own"):
        leakage = record.get("leakage_mw", {}).get(level)
        if not isinstance(leakage, (int, float)) or leakage <= 0:
            fail(f"{path} has no {level} leakage")
    if workload == "workload":
        for rail in RAILS:
            if not isinstance(record.get("drop", {}).get(rail, {}).get("pct"), (int, float)):
                fail(f"{path} has no drop on {rail}")
    return path, record


def change(before, after):
    return (after - before) / before


def rows(old, new):
    table = []
    for workload in WINDOWS:
        before, after = old[workload]["logic_mw"], new[workload]["logic_mw"]
        bar = REDUCTION[workload]
        table.append({"target": f"logic power, {WINDOWS[workload]} window", "unit": "mW", "release": before,
                      "new": after, "change_pct": 100 * change(before, after), "bar": f"at least {100 * bar:.0f}% below",
                      "pass": after <= before * (1 - bar)})
    for rail in RAILS:
        before, after = old["workload"]["drop"][rail], new["workload"]["drop"][rail]
        table.append({"target": f"static drop {rail}, peak window", "rail": rail, "unit": "%",
                      "release": before["pct"], "new": after["pct"], "change_pct": 100 * change(before["pct"], after["pct"]),
                      "bar": f"at most {DROP_LIMIT_PCT}%", "pass": after["pct"] <= DROP_LIMIT_PCT,
                      "release_at": f"{before['mv']} mV at {before['instance']}",
                      "new_at": f"{after['mv']} mV at {after['instance']}"})
    for workload in WINDOWS:
        for level, title in (("tile", "tile leakage"), ("top_own", "top own-cell leakage")):
            before, after = old[workload]["leakage_mw"][level], new[workload]["leakage_mw"][level]
            table.append({"target": f"{title}, {WINDOWS[workload]} window", "unit": "uW", "release": 1e3 * before,
                          "new": 1e3 * after, "change_pct": 100 * change(before, after),
                          "bar": "no higher", "pass": after <= before})
    return table


def parts(old, new):
    table = []
    for workload in WINDOWS:
        for key, title in (("top_own_mw", "top own cells"), ("tile_mw", "one tile")):
            before, after = old[workload][key], new[workload][key]
            table.append({"part": f"{title}, {WINDOWS[workload]} window", "release": before, "new": after,
                          "change_pct": 100 * change(before, after)})
    return table


def render(grade, table, extra, old, new):
    lines = [f"Power targets of the {grade} grade (clk {GRADES[grade]['period_ns']} ns): "
             f"release {RELEASE} against the new revision", ""]
    lines.append(f"{'Target':40s} {'Release ' + RELEASE:>12s} {'New':>12s} {'Change':>8s}  {'Bar':22s} Verdict")
    for row in table:
        name = f"{row['target']} ({row['unit']})"
        lines.append(f"{name:40s} {row['release']:12.4f} {row['new']:12.4f} {row['change_pct']:+7.1f}%  "
                     f"{row['bar']:22s} {'PASS' if row['pass'] else 'FAIL'}")
    lines += ["", f"{'Part, no target (mW)':40s} {'Release ' + RELEASE:>12s} {'New':>12s} {'Change':>8s}"]
    for row in extra:
        lines.append(f"{row['part']:40s} {row['release']:12.4f} {row['new']:12.4f} {row['change_pct']:+7.1f}%")
    lines.append("")
    for row in table:
        if "release_at" in row:
            lines.append(f"Worst {row['rail']} node: release {RELEASE} {row['release_at']}, "
                         f"new {row['new_at']}")
    for workload in WINDOWS:
        lines.append(f"Release {RELEASE} {WINDOWS[workload]} window: {old[workload]['top']['folder']} and "
                     f"{old[workload]['tile']['folder']}")
        lines.append(f"New {WINDOWS[workload]} window: {new[workload]['top']['folder']} and "
                     f"{new[workload]['tile']['folder']}")
    failed = [row["target"] for row in table if not row["pass"]]
    lines.append("")
    lines.append(f"{len(table) - len(failed)} passed, {len(failed)} failed")
    lines.append(f"FAIL power targets {grade}: {len(failed)} of {len(table)} failed" if failed
                 else f"PASS power targets {grade}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="The new revision's power against release 1.4's record")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--tile", required=True, help="the tile's whole sign-off run, peak window")
    parser.add_argument("--tile-gaps", required=True, help="the tile's power run on the gaps window")
    parser.add_argument("--top", required=True, help="the top's whole sign-off run, peak window, with ir")
    parser.add_argument("--top-gaps", required=True, help="the top's power run on the gaps window")
    parser.add_argument("--release", default="runs/power", help="folder of release 1.4's records")
    parser.add_argument("--windows", default="signoff/windows")
    parser.add_argument("--json", required=True, help="file for the table and the new records")
    arguments = parser.parse_args()

    if os.path.exists(arguments.json):
        os.remove(arguments.json)
    folders = {"workload": (arguments.tile, arguments.top), "gaps": (arguments.tile_gaps, arguments.top_gaps)}
    try:
        new, old, sources = {}, {}, []
        for workload, (tile, top) in folders.items():
            new[workload] = measure(arguments.grade, workload, tile, top, arguments.windows)
            new[workload]["release"] = "new"
            path, old[workload] = release_record(arguments.release, arguments.grade, workload, new[workload])
            sources.append(path)
        table, extra = rows(old, new), parts(old, new)
    except (RecordError, OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL power targets {arguments.grade}: cannot judge, {error}")
        return 2
    text = render(arguments.grade, table, extra, old, new)
    passed = all(row["pass"] for row in table)
    written = " and ".join(os.path.abspath(folder) for pair in folders.values() for folder in pair)
    result = {"written_by": f"scripts/power_targets.py from {written} against {' and '.join(sources)}",
              "grade": arguments.grade, "verdict": "PASS" if passed else "FAIL", "targets": table, "parts": extra,
              "new": new}
    os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
    write(arguments.json, result)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
