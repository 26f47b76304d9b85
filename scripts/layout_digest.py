#!/usr/bin/env python3
"""Writes the digest of a top's layout: its die area, rows and pins, cut from its DEF.

usage: layout_digest.py DEF [--title TEXT] [--out FILE] [--compare DIGEST]

The digest is canonical text in micrometres, below a title line that the comparison leaves
out. Rows are reduced to their grid, pins lose their nets.
"""
import argparse
import collections
import decimal
import sys

# sections that hold nothing of the die, the rows or the pins
skipped = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
           "FILLS", "SLOTS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"}


class Unread(Exception):
    pass


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.pins = []

    def um(self, value):
        if self.units is None:
            raise Unread("a distance before UNITS")
        text = f"{decimal.Decimal(int(value)) / decimal.Decimal(self.units):f}"
        return "0" if text == "-0" else text

    def point(self, words):
        if len(words) < 4 or words[0] != "(" or words[3] != ")":
            raise Unread("a point not in parentheses")
        return f"({self.um(words[1])} {self.um(words[2])})"

    def points(self, words):
        if len(words) < 8 or len(words) % 4:
            raise Unread("fewer than two points")
        return " ".join(self.point(words[start:start + 4]) for start in range(0, len(words), 4))

    def row(self, words):
        site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
        rest = words[6:]
        count, step = ("1", "1"), ("0", "0")
        if rest[:1] == ["DO"]:
            if rest[2] != "BY":
                raise Unread("DO without BY")
            count, rest = (rest[1], rest[3]), rest[4:]
            if rest[:1] == ["STEP"]:
                step, rest = (self.um(rest[1]), self.um(rest[2])), rest[3:]
        if rest:
            raise Unread(f"'{rest[0]}' in a row")
        self.rows.append((site, x, count, step, y, orient))

    def pin(self, words):
        if words[0] != "-":
            raise Unread("no '-' before the pin's name")
        name, direction, ports, index = words[1], "-", [], 2
        while index < len(words):
            if words[index] != "+":
                raise Unread(f"'{words[index]}' where a '+' belongs")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values, index = words[index + 2:end], end
            if key in ("NET", "USE", "SPECIAL"):
                continue
            if key == "DIRECTION":
                direction = values[0]
            elif key == "PORT" or (key in ("LAYER", "POLYGON", "VIA") and not ports):
                ports.append({"shapes": [], "placement": "unplaced"})
            if key in ("LAYER", "POLYGON", "VIA"):
                head = [values[0]]
                values = values[1:]
                while values[:1] in (["MASK"], ["SPACING"], ["DESIGNRULEWIDTH"]):
                    head, values = head + values[:2], values[2:]
                shape = self.point(values) if key == "VIA" else self.points(values)
                ports[-1]["shapes"].append(f"{key.lower()} {' '.join(head)} {shape}")
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports or len(values) != 5:
                    raise Unread(f"{key} without a shape before it or an orientation after it")
                ports[-1]["placement"] = f"{key} {self.point(values[:4])} {values[4]}"
            elif key not in ("DIRECTION", "PORT"):
                raise Unread(f"pin option '{key}'")
        if not ports or not all(port["shapes"] for port in ports):
            raise Unread(f"pin {name} has a port without a shape")
        self.pins.append([f"pin {name} {direction} {' '.join(sorted(port['shapes']))} {port['placement']}"
                          for port in ports])


def read(path):
    layout = Layout()
    declared, ended, skip, in_pins, statement = None, False, None, False, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if skip:
                if line.split() == ["END", skip]:
                    skip = None
                continue
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not statement:
                if tokens == ["END", "PINS"]:
                    in_pins = False
                    continue
                if tokens == ["END", "DESIGN"]:
                    ended = True
                    break
                if tokens[0] in skipped:
                    skip = tokens[0]
                    continue
            statement += tokens
            if statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            try:
                if in_pins:
                    layout.pin(words)
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    layout.die = layout.points(words[1:])
                elif words[0] == "ROW":
                    layout.row(words)
                elif words[0] == "PINS":
                    declared, in_pins = int(words[1]), True
            except (Unread, IndexError, ValueError) as error:
                raise Unread(f"{path}:{number}: '{' '.join(words)[:100]}' not understood: {error}")
    if statement or skip or in_pins or not ended:
        raise Unread(f"{path} ends before END DESIGN")
    if layout.die is None:
        raise Unread(f"{path} has no DIEAREA")
    if not layout.rows:
        raise Unread(f"{path} has no rows")
    if declared != len(layout.pins):
        raise Unread(f"{path} declares {declared} pins and holds {len(layout.pins)}")
    return layout


# Where the rows are cut follows the macros and their halos, which a revision may move, so only
# the row grid is kept: each row line's height and orientation, and the sites' grid in x.
def row_grid(layout):
    lines = collections.defaultdict(set)
    sites, steps, starts, ends = set(), set(), [], []
    for site, x, count, step, y, orient in layout.rows:
        if count[1] != "1" or step[1] != "0":
            raise Unread(f"a row at y {layout.um(y)} is not one horizontal run of sites")
        lines[y].add(orient)
        sites.add(site)
        steps.add(step[0])
        starts.append(x)
        ends.append((x, int(count[0])))
    if len(sites) != 1 or len(steps) != 1:
        raise Unread(f"rows of several sites or steps: {sorted(sites)}, {sorted(steps)}")
    site, step = sites.pop(), decimal.Decimal(steps.pop())
    unit = step * layout.units
    origin = min(starts)
    if any((x - origin) % unit for x in starts):
        raise Unread("a row off the site grid of the others")
    heights = sorted(lines)
    if any(len(lines[y]) != 1 for y in heights):
        raise Unread("a row line with two orientations")
    pitches = {b - a for a, b in zip(heights, heights[1:])}
    if len(pitches) > 1:
        raise Unread(f"row lines at {len(pitches)} different pitches")
    pattern = [lines[y].pop() for y in heights]
    if any(pattern[index] != pattern[index % 2] for index in range(len(pattern))):
        raise Unread("row orientations that do not alternate")
    end = max(x + count * unit for x, count in ends)
    pitch = layout.um(pitches.pop()) if pitches else "0"
    return [f"rows {site} {len(heights)} lines from y {layout.um(heights[0])} at a pitch of {pitch}, "
            f"{'/'.join(pattern[:2])}, sites of {step} from x {layout.um(origin)} to {layout.um(int(end))}"]


parser = argparse.ArgumentParser(description="Writes the digest of a top's layout: die area, rows and pins.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--title", help="what the layout is, for the first line; by default the DEF's path")
parser.add_argument("--out", help="the digest, by default on standard output unless --compare is given")
parser.add_argument("--compare", metavar="DIGEST", help="a digest that this one must equal below its first line")
args = parser.parse_args()

try:
    layout = read(args.def_file)
except (OSError, Unread) as error:
    print(f"FAIL layout digest: {error}")
    sys.exit(1)

try:
    runs = row_grid(layout)
except Unread as error:
    print(f"FAIL layout digest: {args.def_file}: {error}")
    sys.exit(1)
ports = sorted(line for pin in layout.pins for line in pin)
body = [f"die {layout.die}"] + runs + ports
text = "\n".join([f"Layout digest of {args.title or args.def_file}"] + body) + "\n"
summary = f"die {layout.die}, {len(layout.rows)} rows on one grid, {len(layout.pins)} pins with {len(ports)} ports"
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
elif not args.compare:
    sys.stdout.write(text)
if not args.compare:
    sys.exit(0)

try:
    committed = open(args.compare).read().splitlines()
except OSError as error:
    print(f"FAIL layout digest: {error}")
    sys.exit(1)
if not committed or not committed[0].startswith("Layout digest of "):
    print(f"FAIL layout digest: {args.compare} has no title line")
    sys.exit(1)
if committed[1:] == body:
    print(f"PASS layout digest: {args.def_file} equals {args.compare}, {summary}")
    sys.exit(0)

ours, theirs = collections.Counter(body), collections.Counter(committed[1:])
missing, new = list((theirs - ours).elements()), list((ours - theirs).elements())
for label, lines in (("missing", missing), ("new", new)):
    for line in lines[:10]:
        print(f"  {label}: {line}")
    if len(lines) > 10:
        print(f"  {label}: {len(lines) - 10} lines more")
order = ", the same lines in another order" if not missing and not new else ""
print(f"FAIL layout digest: {args.def_file} differs from {args.compare}: {len(missing)} lines missing, "
      f"{len(new)} new{order}; {summary}")
sys.exit(1)
