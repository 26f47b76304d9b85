#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved along its edge.

usage: move_def_pin.py DEF PIN DX_UM DY_UM COPY

The pin's FIXED or PLACED point moves by DX_UM and DY_UM; nothing else changes.
"""
import re
import sys

source, pin, dx, dy, copy = sys.argv[1:6]
with open(source) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
start = text.index("\nPINS ")
pattern = re.compile(r"(\n    - " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
match = pattern.search(text, start)
if not match:
    sys.exit(f"move_def_pin: no pin {pin} in {source}")
x = int(match.group(2)) + round(float(dx) * units)
y = int(match.group(3)) + round(float(dy) * units)
text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
with open(copy, "w") as handle:
    handle.write(text)
print(f"{copy}: {pin} moved by {dx}, {dy} um")
