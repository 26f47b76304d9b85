import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="Compares the slack of constraints written as applied with that of their source.")
parser.add_argument("--source", required=True, help="the source SDC")
parser.add_argument("--written", required=True, help="the SDC written as applied")
parser.add_argument("--figures", nargs=2, required=True, metavar=("SOURCE", "WRITTEN"), help="figures of the two sessions")
parser.add_argument("--logs", nargs=2, required=True, metavar=("SOURCE", "WRITTEN"), help="logs of the two sessions")
parser.add_argument("--tolerance", type=float, default=0.01, help="in ps")
args = parser.parse_args()

faults = []
helper_words = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")
tcl_words = {"set", "source", "foreach", "if", "proc", "puts", "lassign", "dict"}


def read_figures(path):
    groups, ports, ended = {}, {}, False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path} cannot be read: {error}")
        return groups, ports
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 4:
            groups[(fields[2], fields[1])] = fields[3]
        elif fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "end":
            ended = True
        elif fields[0] not in ("source", "written"):
            faults.append(f"{path}: unexpected line {line!r}")
    if not ended:
        faults.append(f"{path} has no end line: its session stopped early")
    return groups, ports


def value(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def differs(first, second):
    a, b = value(first), value(second)
    if a is None or b is None:
        return first != second
    if math.isinf(a) or math.isinf(b) or abs(a) >= 1e29 or abs(b) >= 1e29:
        return a != b
    return abs(a - b) > args.tolerance


def commands(path):
    found = set()
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"{path} cannot be read: {error}")
        return found, ""
    for line in text.splitlines():
        match = re.match(r"([A-Za-z_]\w*)", line)
        if match:
            found.add(match.group(1))
    return found, text


# the written file alone
source_commands, _ = commands(args.source)
written_commands, written_text = commands(args.written)
if "source" in written_commands:
    faults.append(f"{args.written} sources another file")
for word in helper_words:
    if re.search(rf"\b{word}\b", written_text):
        faults.append(f"{args.written} calls {word}, a helper of the source")
lost = sorted(source_commands - tcl_words - written_commands)
added = sorted(written_commands - source_commands - {"current_design"})
for command in lost:
    faults.append(f"{command} of the source is not in the written file")

# sessions
# A warning that only the written file gives, such as an object not found, marks a
# constraint that did not come back.
warnings = []
for path, role in zip(args.logs, ("source", "written")):
    try:
        lines = [line.strip() for line in open(path, errors="replace")]
    except OSError as error:
        faults.append(f"{path} cannot be read: {error}")
        lines = []
    for line in lines:
        if line.startswith("[ERROR") or line.startswith("Error"):
            faults.append(f"the session of the {role} file: {line}")
    warnings.append({line for line in lines if line.startswith("[WARNING")})
for line in sorted(warnings[1] - warnings[0]):
    faults.append(f"the written file alone gives {line}")

# slack of each path group and port
source_groups, source_ports = read_figures(args.figures[0])
written_groups, written_ports = read_figures(args.figures[1])
rows = []
for key in sorted(set(source_groups) | set(written_groups)):
    first, second = source_groups.get(key, "none"), written_groups.get(key, "none")
    rows.append((key[0], key[1], first, second))
    if differs(first, second):
        faults.append(f"{key[0]} {key[1]}: {first} ps from the source, {second} ps from the written file")
port_faults = 0
for name in sorted(set(source_ports) | set(written_ports)):
    first, second = source_ports.get(name), written_ports.get(name)
    if first is None or second is None:
        faults.append(f"port {name} is only in the figures of the {'written file' if first is None else 'source'}")
        port_faults += 1
        continue
    for check, a, b in (("setup", first[1], second[1]), ("hold", first[2], second[2])):
        if differs(a, b):
            faults.append(f"port {name} {check}: {a} ps from the source, {b} ps from the written file")
            port_faults += 1


def shown(text):
    number = value(text)
    return text if number is None or abs(number) >= 1e29 else f"{number:.2f}"


print(f"Constraints {args.source} as applied, written to {args.written} and read back alone.")
print(f"{'Group':12s} {'Check':6s} {'Source ps':>10s} {'Written ps':>11s}")
for group, check, first, second in rows:
    print(f"{group:12s} {check:6s} {shown(first):>10s} {shown(second):>11s}")
constrained = sum(1 for setup, hold in (port[1:] for port in source_ports.values()) if value(setup) is not None and abs(value(setup)) < 1e29)
print(f"Ports: {len(source_ports)} compared at setup and hold, {constrained} with a finite setup slack, {port_faults} differ.")
print(f"Commands of the source: {', '.join(sorted(source_commands - tcl_words))}; in the written file besides: {', '.join(added) or 'none'}.")
for fault in faults[:20]:
    print(f"  {fault}")
if len(faults) > 20:
    print(f"  and {len(faults) - 20} more")
if faults:
    print(f"FAIL sdc: {len(faults)} faults in {args.written}")
    sys.exit(1)
print(f"PASS sdc: {args.written} needs no helper and gives the source's slack in every group and at every port, to {args.tolerance:g} ps")
