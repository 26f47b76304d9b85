# python3 scripts/drc_windows.py WIDTH_UM HEIGHT_UM RUN_FOLDER [RUN_FOLDER..]
# Maps the 10 um windows that the sign-off command's DRC sampled in each run folder, from the
# content of its clipped window GDS files, and prints the union over the runs as a grid.
# The die is cut into equal windows of about 10 um. A window's place is the centre of the
# layer bounding box nearest the window's size, since cells cut by its edge reach past it on
# some layers and a macro leaves others with few shapes.
import glob
import math
import re
import sys

import klayout.db as db

width, height = float(sys.argv[1]), float(sys.argv[2])
columns, rows = math.ceil(width / 10), math.ceil(height / 10)
covered = {}

for folder in sys.argv[3:]:
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"drc windows: no window GDS in {folder}/drc")
    places = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = sorted((box for box in boxes if not box.empty()), key=lambda box: box.width() * box.height())
        if not boxes:
            sys.exit(f"drc windows: {name} holds no shape")
        pitch = (width / columns, height / rows)
        centre = min(boxes, key=lambda box: abs(box.width() - pitch[0]) + abs(box.height() - pitch[1])).center()
        places.add((min(columns - 1, int(centre.x // (width / columns))), min(rows - 1, int(centre.y // (height / rows)))))
    if len(places) != len(files):
        print(f"{folder}: {len(files)} windows map to {len(places)} places")
    print(f"{folder}: {len(places)} of {columns * rows} windows")
    for place in places:
        covered[place] = covered.get(place, 0) + 1

print(f"union: {len(covered)} of {columns * rows} windows ({100.0 * len(covered) / (columns * rows):.1f}%)")
for row in reversed(range(rows)):
    print("".join("#" if (column, row) in covered else "." for column in range(columns)))
