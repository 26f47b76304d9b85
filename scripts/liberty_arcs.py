import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser(description="Counts the timing arcs of each port of a block's Liberty view.")
parser.add_argument("liberty")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--load", type=float, required=True, help="output load in the library's capacitance unit")
parser.add_argument("--without", nargs=2, action="append", default=[], metavar=("PATTERN", "REASON"),
                    help="ports that may lack the arcs of their direction (a regular expression for the whole name), and why")
args = parser.parse_args()

text = open(args.liberty).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"\\\n", " ", text)

# groups, attributes and complex attributes, as nested lists
token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)


def parse(position):
    items = []
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return items, len(text)
            raise SystemExit(f"FAIL arcs: {args.liberty} cannot be read near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            children, position = parse(position)
            items.append(("group", match.group(1), match.group(2).strip().strip('"'), children))
        elif match.group(3):
            items.append(("attribute", match.group(3), match.group(4).strip('"'), None))
        elif match.group(5):
            items.append(("complex", match.group(5), match.group(6), None))
        else:
            return items, position
    return items, position


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name, default=None):
    for item in items:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return default


def numbers(complex_text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", complex_text)]


library, _ = parse(0)
library = groups(library, "library")
if len(library) != 1:
    raise SystemExit(f"FAIL arcs: {args.liberty} holds {len(library)} libraries, not one")
library = library[0][3]
templates = {}
for group in groups(library, "lu_table_template"):
    body = group[3]
    variables = [attribute(body, f"variable_{n}") for n in (1, 2)]
    indexes = [numbers(item[2]) for n in (1, 2) for item in body if item[0] == "complex" and item[1] == f"index_{n}"]
    templates[group[2]] = (variables, indexes)
cells = groups(library, "cell")
if len(cells) != 1:
    raise SystemExit(f"FAIL arcs: {args.liberty} holds {len(cells)} cells, not one")
cell_name, cell = cells[0][2], cells[0][3]

pins = []
for item in cell:
    if item[0] == "group" and item[1] == "pin":
        pins.append(item)
    elif item[0] == "group" and item[1] == "bus":
        pins.extend(groups(item[3], "pin"))


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(points, at) - 1, 0), len(points) - 2)
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# delay of a table at the smallest clock slew tabulated and at the given load
def delay_at_load(table):
    template = table[2]
    values = [numbers(item[2]) for item in table[3] if item[0] == "complex" and item[1] == "values"][0]
    if template == "scalar":
        return values[0]
    variables, indexes = templates[template][0], list(templates[template][1])
    for item in table[3]:
        if item[0] == "complex" and item[1].startswith("index_"):
            indexes[int(item[1][-1]) - 1] = numbers(item[2])
    if variables[1] is None:
        if variables[0] == "total_output_net_capacitance":
            return interpolate(indexes[0], values, args.load)
        if variables[0] == "input_net_transition":
            return values[0]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        return interpolate(indexes[1], values[:len(indexes[1])], args.load)
    if variables == ["total_output_net_capacitance", "input_net_transition"]:
        return interpolate(indexes[0], values[::len(indexes[1])], args.load)
    raise SystemExit(f"FAIL arcs: table template {template} with variables {variables} is not handled")


rows = []
faults = []
kinds = {}
excused = []
late = []
early = []
tree = {}
for _, _, name, body in pins:
    direction = attribute(body, "direction")
    arcs = {}
    for timing in groups(body, "timing"):
        kind = attribute(timing[3], "timing_type", "combinational")
        related = attribute(timing[3], "related_pin", "")
        arcs.setdefault(kind, set()).add(related)
        kinds[kind] = kinds.get(kind, 0) + 1
        delays = [delay_at_load(table) for table in timing[3] if table[0] == "group" and table[1] in ("cell_rise", "cell_fall")]
        if kind in ("rising_edge", "falling_edge") and delays:
            # The groups with an sdf_cond hold the early times.
            if attribute(timing[3], "sdf_cond") is None:
                late.append((max(delays), name, related))
            else:
                early.append((min(delays), name, related))
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and delays:
            tree.setdefault(name, {})[kind] = delays
    clocked = lambda kinds: sorted({related for kind in kinds for related in arcs.get(kind, ()) if related in args.clocks})
    setup = clocked([kind for kind in arcs if kind.startswith("setup_")])
    hold = clocked([kind for kind in arcs if kind.startswith("hold_")])
    output = clocked(["rising_edge", "falling_edge"])
    if name in args.clocks:
        rows.append((name, "clock", ", ".join(sorted(arcs))))
        continue
    if direction == "input":
        missing = [check for check, found in (("setup", setup), ("hold", hold)) if not found]
        summary = f"setup {'/'.join(setup) or '-'}, hold {'/'.join(hold) or '-'}"
    elif direction == "output":
        missing = [] if output else ["clock to output"]
        summary = f"clock to output {'/'.join(output) or '-'}"
    else:
        missing = [f"direction {direction}"]
        summary = ""
    rows.append((name, direction, summary))
    if missing:
        reasons = [reason for pattern, reason in args.without if re.fullmatch(pattern, name)]
        if reasons:
            excused.append((name, direction, " and no ".join(missing), reasons[0]))
        else:
            faults.append(f"{name} ({direction}) has no {' and no '.join(missing)} arc against {' or '.join(args.clocks)}")

for clock in args.clocks:
    if not any(name == clock for name, kind, _ in rows):
        faults.append(f"clock {clock} is no pin of {cell_name}")

inputs = [row for row in rows if row[1] == "input"]
outputs = [row for row in rows if row[1] == "output"]
print(f"Liberty view {args.liberty}, cell {cell_name}: {len(inputs)} inputs, {len(outputs)} outputs, "
      f"clocks {' '.join(name for name, kind, _ in rows if kind == 'clock')}.")
for kind, members in (("inputs", inputs), ("outputs", outputs)):
    counts = {}
    for _, _, summary in members:
        counts[summary] = counts.get(summary, 0) + 1
    for summary, count in sorted(counts.items()):
        print(f"  {kind:8s} {count:5d}  {summary}")
print("Timing groups: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
print(f"Ports without the arcs of their direction: {len(excused) + len(faults)}")
for name, direction, missing, reason in excused:
    print(f"  {name} ({direction}): no {missing}, {reason}")
for fault in faults:
    print(f"  {fault}, not excused")
for clock in args.clocks:
    own_late = [arc for arc in late if arc[2] == clock]
    own_early = [arc for arc in early if arc[2] == clock] or own_late
    if own_late:
        latest = {}
        for delay, name, _ in own_late:
            latest[name] = max(delay, latest.get(name, delay))
        ranked = sorted(latest.items(), key=lambda item: -item[1])[:3]
        best = min(own_early)
        print(f"Clock to output from {clock} at {args.load:g} fF and the smallest clock slew tabulated: latest "
              + ", ".join(f"{delay:.1f} ps ({name})" for name, delay in ranked) + f"; earliest {best[0]:.1f} ps ({best[1]}).")
for name, paths in sorted(tree.items()):
    print(f"Clock tree of {name}: insertion {min(paths.get('min_clock_tree_path', [0])):.1f} to "
          f"{max(paths.get('max_clock_tree_path', [0])):.1f} ps at the smallest slew tabulated.")
if faults:
    print(f"FAIL arcs: {len(faults)} faults in the view of {cell_name}")
    sys.exit(1)
print(f"PASS arcs: every port of {cell_name} has its arcs or a reason")
