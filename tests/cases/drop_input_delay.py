# python3 tests/cases/drop_input_delay.py SDC PORT COPY
# Writes a copy of constraints written as applied in which PORT has lost its input delays, for
# the read-back of the hand-off's SDC to fail on.
import sys

sdc, port, copy = sys.argv[1:]
lines = open(sdc).read().splitlines(keepends=True)
target = f"[get_ports {{{port}}}]"
kept = [line for line in lines if not (line.startswith("set_input_delay ") and line.rstrip().endswith(target))]
if len(kept) == len(lines):
    sys.exit(f"no input delay of {port} in {sdc}")
open(copy, "w").write("".join(kept))
print(f"{copy}: {port} without its {len(lines) - len(kept)} input delays")
