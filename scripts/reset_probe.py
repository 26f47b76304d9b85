#!/usr/bin/env python3
"""Trace the core reset path through the first edges of a gate-level run.

The run is rebuilt from the command lines that a sign-off run logged beside its gate-level
simulation, so that its random start is the one that the sign-off run drew. Only a monitor is
added, which prints the registers as the testbench sees them at each edge. It judges nothing.

    reset_probe.py GATESIM_DIR OUT_DIR --test config --start seed3 [--root DIR] [--tb TB_DIR] [--edges 8]

--root names a checkout of the commit that the sign-off run read, where the logged one is gone.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

# registers on the path from rst_n to trim_strobe, by the name that the netlist's comment gives
TRACED = [
    ("stage[0]", "u_core_reset_sync.stage[0]"),
    ("stage[1]", "u_core_reset_sync.stage[1]"),
    ("core_reset_ahead", "core_reset_ahead"),
    ("core_reset", "core_reset"),
    ("trim_strobe", "u_lms.trim_strobe"),
]


def register_outputs(flat):
    outputs = {}
    pattern = re.compile(r"assign (\S+) = ~?(_s\d+_\d+);\s*// (\S+)\$_")
    for line in flat.read_text().splitlines():
        match = pattern.search(line)
        if match:
            # the cell's own state, since a net beside it may carry the complement
            outputs[match.group(3)] = match.group(2)
    found = {}
    for label, name in TRACED:
        if name not in outputs:
            sys.exit(f"reset probe: no register {name} in {flat}")
        found[label] = outputs[name]
    return found


def write_monitor(path, nets, edges):
    fields = " ".join(f"{label}=%b" for label in nets)
    values = ", ".join(f"adccal_tb.dut.{net}" for net in nets.values())
    path.write_text(
        "module adccal_reset_probe;\n"
        "  always @(posedge adccal_tb.pins.clk)\n"
        f"    if (adccal_tb.pins.cycle <= {edges})\n"
        f'      $display("edge %0d: rst_n=%b {fields} trim_strobe(pin)=%b",\n'
        f"               adccal_tb.pins.cycle, adccal_tb.pins.rst_n, {values}, adccal_tb.pins.trim_strobe);\n"
        "endmodule\n"
        "\n"
        "bind adccal_tb adccal_reset_probe reset_probe();\n")


def logged(path, root):
    text = path.read_text().strip()
    match = re.match(r"cd (\S+) && ", text)
    if not match:
        sys.exit(f"reset probe: {path} does not start with cd")
    old = match.group(1)
    return text.replace(f"{old}/", f"{root}/").replace(f"-I{old} ", f"-I{root} ").replace(f"cd {old} ", f"cd {root} ") if root else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gatesim")
    parser.add_argument("out")
    parser.add_argument("--test", default="config")
    parser.add_argument("--start", default="seed3")
    parser.add_argument("--root", help="checkout in place of the logged one")
    parser.add_argument("--tb", help="testbench folder in place of the logged one")
    parser.add_argument("--edges", type=int, default=8)
    args = parser.parse_args()

    gatesim = pathlib.Path(args.gatesim).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    root = pathlib.Path(args.root).resolve() if args.root else None
    nets = register_outputs(gatesim / "flat.sv")
    monitor = out / "reset_probe.sv"
    write_monitor(monitor, nets, args.edges)

    # the sign-off run's build, into a folder of its own, with the monitor added
    build = logged(gatesim / "build.log.cmd", root)
    build = build.replace(f"--Mdir {gatesim}/obj", f"--Mdir {out}/obj")
    if f"--Mdir {out}/obj" not in build:
        sys.exit("reset probe: the logged build names another object folder")
    if args.tb:
        tb = pathlib.Path(args.tb).resolve()
        logged_tb = re.search(r"-I(\S+/tb)\s", build)
        if not logged_tb:
            sys.exit("reset probe: the logged build names no testbench folder")
        build = build.replace(logged_tb.group(1) + "/", f"{tb}/").replace(f"-I{logged_tb.group(1)} ", f"-I{tb} ")
    build += f" {monitor}"

    compile_command = logged(gatesim / "compile.log.cmd", None).replace(str(gatesim), str(out))
    run_command = logged(gatesim / f"run.test={args.test}.{args.start}.log.cmd", root).replace(f"{gatesim}/obj", f"{out}/obj")

    for name, command in (("build", build), ("compile", compile_command)):
        (out / f"{name}.cmd").write_text(command + "\n")
        with open(out / f"{name}.log", "w") as log:
            if subprocess.run(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                sys.exit(f"reset probe: {name} failed, see {out}/{name}.log")

    (out / "run.cmd").write_text(run_command + "\n")
    result = subprocess.run(["bash", "-c", run_command], capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("edge ") or "BENCH" in line:
            print(line)
    print(f"reset probe: {args.test} from {args.start} of {gatesim}, exit {result.returncode}")


if __name__ == "__main__":
    main()
