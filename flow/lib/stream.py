import re

import pya

# tech, lefs, gds, blocks, def_file, top, out and empty come from klayout's -rd options

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The cells' LEF geometry makes way for their layouts. Via cells stay, since the DEF's
# wiring uses them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# kit cells, then blocks, whose own copies of kit cells are skipped
for path in gds.split():
    layout.read(path)
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    layout.read(path, skip)
for cell in layout.each_cell():
    if not cell.is_empty():
        cell.ghost_cell = False

# The router's wires end on the pins' own shapes, which the layer map puts on the pin
# datatype alone. Each pin shape is copied to the drawn datatype, so that the metal is whole
# for the decks and for a level above.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    top_cell.shapes(drawn).insert(top_cell.shapes(index))

# Only the top and what it places go to the stream.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

# A macro without a layout is written as an empty cell, not left undefined.
for cell in stream.each_cell():
    cell.ghost_cell = False

allowed = re.compile(empty) if empty else None
missing = [cell.name for cell in stream.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name))]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in missing:
    print(f"stream: cell {name} has no layout")
for name in orphans:
    print(f"stream: cell {name} is placed nowhere")

# no dates in the stream, so that a rebuild gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(out, save)
print(f"stream: {out}, {stream.cells()} cells")
if missing or orphans:
    raise SystemExit(1)
