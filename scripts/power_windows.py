#!/usr/bin/env python3
"""Write the power windows of sign-off: from the first beat to the last of each workload run."""
import argparse
import json
import os
import re
import subprocess
import sys

WORKLOADS = ["workload", "gaps"]
GRADES = {"1125": 0.8888, "1200": 0.8333}
LEVELS = {"adccal_tile": "tile", "adccal": "top"}
PATTERN = re.compile(r"^WINDOW (\w+) (\d+) beats, first ([\d.]+) ns, last ([\d.]+) ns, period ([\d.]+) ns$")


def build(design, out, threads):
    with open(design) as source:
        entry = json.load(source)
    files = entry["files"] + entry["bench"]["files"]
    includes = [f"-I{folder}" for folder in entry["bench"]["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", out, "-o", "bench", "-j", str(threads), *includes,
               "scripts/sim_cells.sv", *files, "scripts/beat_window.sv"]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"the bench of {design} does not build, see {out}/build.log")


def run(out, workload, period):
    command = [os.path.join(out, "bench"), "+verilator+seed+1", f"+test={workload}", f"+period_ns={period}"]
    result = subprocess.run(command, capture_output=True, text=True, errors="replace")
    lines = result.stdout.splitlines()
    with open(os.path.join(out, f"{workload}.{period}.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise RuntimeError(f"run {workload} at {period} ns did not pass, see {out}")
    windows = {}
    for line in lines:
        match = PATTERN.match(line)
        if match:
            windows[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                       float(match.group(5)))
    if set(windows) != {"top", "tile"}:
        raise RuntimeError(f"run {workload} at {period} ns printed windows for {sorted(windows)}")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-design", required=True, help="design file whose bench judges the tile")
    parser.add_argument("--top-design", required=True, help="design file whose bench judges the top")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, help="folder of the window files")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    lines = []
    try:
        for level, design in (("adccal_tile", arguments.tile_design), ("adccal", arguments.top_design)):
            folder = os.path.join(arguments.build, level)
            os.makedirs(folder, exist_ok=True)
            build(design, folder, arguments.threads)
            for grade, period in GRADES.items():
                for workload in WORKLOADS:
                    beats, first, last, step = run(folder, workload, period)[LEVELS[level]]
                    cycles = round((last - first) / step) + 1
                    start = round(first - step / 2, 3)
                    end = round(last + step / 2, 3)
                    name = f"{level}{'' if grade == '1125' else '_' + grade}.{workload}.toml"
                    with open(os.path.join(arguments.out, name), "w") as window:
                        window.write(f"# written by scripts/power_windows.py from the {workload} run at {step} ns: "
                                     f"{beats} beats in {cycles} cycles\n")
                        window.write(f'[power]\nworkload = "test={workload}"\nfrom_ns = {start}\nto_ns = {end}\n')
                    lines.append(f"{name}: {beats} beats in {cycles} cycles, {1000 * beats / cycles:.0f} "
                                 f"per 1000, {start} to {end} ns")
    except (OSError, RuntimeError) as error:
        print(f"FAIL power windows: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
