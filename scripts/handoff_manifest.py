import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# speed grades: the clock frequency and the period of clk in ps
grades = {"1125": ("1.125 GHz", 888.8), "1200": ("1.2 GHz", 833.3)}

parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off views.")
parser.add_argument("--dir", required=True)
parser.add_argument("--file", nargs=2, action="append", default=[], metavar=("NAME", "SOURCE"), required=True)
parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("NAME", "LAYOUT"), required=True,
                    help="a level and its routed DEF, whose hash and that of the GDS beside it a sign-off run must have recorded")
parser.add_argument("--reports", nargs="*", default=[], help="report.json files of sign-off runs; those of other designs are left out")
parser.add_argument("--chosen", nargs=2, action="append", default=[], metavar=("NAME", "RUN"),
                    help="the sign-off run whose parasitics a level's views were made with, or '' for the flow's own")
parser.add_argument("--note", action="append", default=[])
parser.add_argument("--revision", default="", help="the revision of the design that the views are of")
parser.add_argument("--grade", default="1125", choices=sorted(grades), help="the speed grade that the views are of")
parser.add_argument("--allow-unsigned", default="0")
args = parser.parse_args()

faults = []

# A failed run leaves no manifest, not even an older one.
for stale in ("MANIFEST", "MANIFEST.new"):
    if os.path.exists(os.path.join(args.dir, stale)):
        os.remove(os.path.join(args.dir, stale))


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.rstrip("\n")


try:
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=all").splitlines()
except (subprocess.CalledProcessError, FileNotFoundError) as error:
    sys.exit(f"FAIL manifest: git could not be read: {error}")
state = "clean" if not changes else f"not clean, {len(changes)} paths changed or untracked: " + \
    ", ".join(line[3:] for line in changes[:12]) + (" and more" if len(changes) > 12 else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# sign-off runs
# A level is signed off by a passing run that recorded the hashes of its present layout. The
# verdict line and run time come from the run's own log and time files beside its folder, where
# they were kept, and otherwise from report.json.
def verdict_of(report_path, report):
    log = os.path.dirname(report_path) + ".log"
    if os.path.isfile(log):
        lines = [line.strip() for line in open(log) if line.startswith("SIGNOFF ")]
        if lines:
            return lines[-1]
    if isinstance(report.get("verdict"), str):
        return f"SIGNOFF {report['verdict']} {report.get('name', '')} (report.json)".replace("  ", " ")
    return None


def seconds_of(report_path, report):
    timing = os.path.dirname(report_path) + ".time"
    if os.path.isfile(timing):
        for line in open(timing):
            if line.startswith("real"):
                minutes, _, rest = line.split()[1].partition("m")
                return f"{float(minutes) * 60 + float(rest.rstrip('s')):.0f} s"
    seconds = [check.get("seconds") for check in report.get("checks", {}).values() if isinstance(check, dict)]
    seconds = [value for value in seconds if isinstance(value, (int, float))]
    return f"{max(seconds):.0f} s, its slowest check" if seconds else None


layouts = dict(args.level)
present = {}
for name, layout in args.level:
    for path in (layout, layout.replace(".def", ".gds")):
        if os.path.isfile(path):
            present[path] = sha256(path)
runs = {name: [] for name, _ in args.level}
ignored = 0
for report_path in sorted(args.reports):
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        faults.append(f"{report_path} cannot be read: {error}")
        continue
    level = report.get("name") if isinstance(report, dict) else None
    if level not in runs:
        ignored += 1
        continue
    verdict = verdict_of(report_path, report)
    seconds = seconds_of(report_path, report)
    if verdict is None or seconds is None:
        faults.append(f"{report_path} has no {'verdict' if verdict is None else 'run time'}")
        continue
    layout = layouts[level]
    recorded = report.get("inputs", {})
    judged = [path for path in (layout, layout.replace(".def", ".gds")) if path in recorded]
    current = bool(judged) and all(recorded[path] == present.get(path) for path in judged)
    kind = "release run" if report.get("release") else "run"
    runs[level].append((report_path, verdict, f"{kind}, {seconds}", current))

# The run whose parasitics the views were made with must be one that passed on the present
# layout, where there is one.
chosen = {name: run.rstrip("/") for name, run in args.chosen}
signoff_lines = []
unsigned = []
for name, layout in args.level:
    passing = [os.path.dirname(report_path) for report_path, verdict, _, current in runs[name]
               if verdict.startswith("SIGNOFF PASS") and current]
    if not runs[name]:
        signoff_lines.append(f"  {name}: no sign-off report found")
    for report_path, verdict, seconds, current in runs[name]:
        judged = "judged the present layout" if current else "judged another layout than the present one"
        signoff_lines.append(f"  {name}: {report_path}, {seconds}, {judged}: {verdict}")
    if name in chosen:
        source = f"the sign-off run {chosen[name]}" if chosen[name] else "the flow's own extraction"
        signoff_lines.append(f"  {name}: parasitics of the views from {source}")
        if passing and chosen[name] not in passing:
            faults.append(f"the views of {name} were made with the parasitics of {source}, not of a passing run of "
                          f"the present layout ({', '.join(passing)})")
    if not passing:
        unsigned.append(name)
if unsigned:
    if args.allow_unsigned == "1":
        signoff_lines.append(f"  Written with HANDOFF_ALLOW_UNSIGNED=1: no passing sign-off run of the present layout of "
                             f"{', '.join(unsigned)}.")
    else:
        faults.append(f"no passing sign-off run of the present layout of {', '.join(unsigned)} "
                      "(HANDOFF_ALLOW_UNSIGNED=1 writes the manifest anyway)")

# files
listed = {name for name, _ in args.file}
present = set(os.listdir(args.dir)) - {"MANIFEST", "MANIFEST.new"}
for name in sorted(present - listed):
    faults.append(f"{args.dir}/{name} is no view of the hand-off")
rows = []
for name, source in args.file:
    path = os.path.join(args.dir, name)
    if not os.path.isfile(path):
        faults.append(f"{path} is missing")
        continue
    rows.append((sha256(path), os.path.getsize(path), name, source))

# speed grade
# Every functional SDC handed off must give clk the grade's period, which the level's setup
# file passes to the constraints. A wrong level would hand off the other grade's constraints.
frequency, period = grades[args.grade]
checked = []
for name, _ in args.file:
    path = os.path.join(args.dir, name)
    if not name.endswith(".func.sdc") or not os.path.isfile(path):
        continue
    text = open(path).read()
    units = re.search(r"^set_units\b.*-time (\w+)", text, re.M)
    clock = re.search(r"^create_clock -name clk -period ([0-9.]+)", text, re.M)
    scale = {"ps": 1.0, "ns": 1000.0}.get(units.group(1) if units else "ns")
    if clock is None or scale is None:
        faults.append(f"{path} gives no period of clk in ps or ns")
        continue
    found = float(clock.group(1)) * scale
    if abs(found - period) > 0.05:
        faults.append(f"{path} gives clk a period of {found:g} ps, not the {period:g} ps of the {frequency} grade")
    checked.append(name)
if not checked:
    faults.append(f"no functional SDC among the files, so the period of the {frequency} grade is unchecked")

if checked:
    print(f"  speed grade {frequency}: clk period {period:g} ps in {', '.join(checked)}")
for line in signoff_lines:
    print(line)
if ignored:
    print(f"  sign-off reports of other designs left out: {ignored}")
if faults:
    for fault in faults:
        print(f"  {fault}")
    print(f"FAIL manifest: {len(faults)} faults, no manifest written")
    sys.exit(1)

with open(os.path.join(args.dir, "MANIFEST.new"), "w") as manifest:
    manifest.write(f"Hand-off views of adccal (make handoff)\n")
    manifest.write(f"Speed grade: {frequency}, clk period {period:g} ps, as the functional SDC files give it "
                   f"({', '.join(checked)})\n")
    if args.revision:
        manifest.write(f"Revision: {args.revision}\n")
    manifest.write(f"Commit: {commit}, tree {state}\n")
    manifest.write("Sign-off:\n" + "\n".join(signoff_lines) + "\n")
    for note in args.note:
        manifest.write(f"Note: {note}\n")
    manifest.write("\nsha256                                                            bytes  file  from\n")
    for digest, size, name, source in rows:
        manifest.write(f"{digest}  {size:>10}  {name}  {source}\n")
os.replace(os.path.join(args.dir, "MANIFEST.new"), os.path.join(args.dir, "MANIFEST"))
print(f"PASS manifest: {len(rows)} files in {args.dir}/MANIFEST, commit {commit[:12]}, tree {'clean' if not changes else 'not clean'}")
