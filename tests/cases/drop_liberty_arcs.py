# python3 tests/cases/drop_liberty_arcs.py LIBERTY PIN COPY
# Writes a copy of a block's Liberty view in which PIN has lost its timing groups, for the arc
# count to fail on.
import re
import sys

liberty, pin, copy = sys.argv[1:]
text = open(liberty).read()
start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"no pin {pin} in {liberty}")

# the end of the pin's group, by its braces
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
body = text[start:end + 1]
kept = []
depth = 0
for line in body.splitlines(keepends=True):
    if depth == 0 and re.match(r"\s*timing\(\)\s*\{", line):
        depth = 1
        continue
    if depth:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)
open(copy, "w").write(text[:start] + "".join(kept) + text[end + 1:])
print(f"{copy}: {pin} without its {body.count('timing()')} timing groups")
