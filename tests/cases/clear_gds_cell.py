# python3 tests/cases/clear_gds_cell.py GDS CELL COPY
# Writes a copy of a GDS in which CELL keeps its placements and loses its shapes, as a cell
# left as a reference would, for the GDS contents check to fail on.
import sys

import klayout.db as db

gds, name, copy = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"no cell {name} in {gds}")
cell.clear_shapes()
layout.write(copy)
print(f"{copy}: {name} without shapes")
