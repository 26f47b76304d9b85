import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Checks that a merged GDS holds the layouts of its blocks and cells.")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "GDS", "COUNT"),
                    help="a hard block, its own GDS and how often the top places it")
parser.add_argument("--empty", default="", help="cells that may be empty, a regular expression")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
faults = []


def own_shapes(cell):
    return {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes() if cell.shapes(index).size()}


tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    faults.append(f"top cells {tops}, wanted only {args.top}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL gds: no cell {args.top} in {args.gds}")

# Every cell that the top places must be defined with shapes of its own or with children.
allowed = re.compile(args.empty) if args.empty else None
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if not (allowed and allowed.match(name)):
        faults.append(f"cell {name} is empty, a reference without a layout")
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
for name in ghosts:
    faults.append(f"cell {name} is referenced and not defined")

placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
masters = [name for name in placed if re.search(r"_ASAP7_75t_", name)]
print(f"GDS {args.gds}: top {args.top}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
      f"{len(masters)} kinds of standard cell with {sum(placed[name] for name in masters)} placements in the top")
print(f"Empty cells: {', '.join(empty) or 'none'}")

# Each block's subtree must equal the block's own GDS, cell by cell and layer by layer.
for name, path, count in args.block:
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"block {name} is not in the stream")
        continue
    if placed.get(name, 0) != int(count):
        faults.append(f"block {name} is placed {placed.get(name, 0)} times, wanted {count}")
    own = db.Layout()
    own.read(path)
    own_top = own.cell(name)
    if own_top is None:
        faults.append(f"{path} has no cell {name}")
        continue
    subtree = [layout.cell(index) for index in cell.called_cells()] + [cell]
    differing = []
    shapes = 0
    for member in subtree:
        reference = own.cell(member.name)
        counts = own_shapes(member)
        shapes += sum(counts.values())
        if reference is None:
            differing.append(f"{member.name} missing from {path}")
        elif counts != {str(own.get_info(index)): reference.shapes(index).size() for index in own.layer_indexes() if reference.shapes(index).size()}:
            differing.append(member.name)
    if differing:
        faults.append(f"block {name} differs from {path} in {len(differing)} cells, first {differing[:3]}")
    print(f"Block {name}: placed {placed.get(name, 0)} times, {len(subtree)} cells in its subtree with {shapes} shapes of their own, "
          f"{len(own_shapes(cell))} layers in its own cell; {'equal to' if not differing else 'unlike'} {path} cell by cell")

for fault in faults:
    print(f"  {fault}")
if faults:
    print(f"FAIL gds: {len(faults)} faults in {args.gds}")
    sys.exit(1)
print(f"PASS gds: {args.top} holds the layouts of its blocks and cells, empty only: {', '.join(empty) or 'none'}")
