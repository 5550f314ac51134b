# GDS read-back of a hand-off view

import sys

import klayout.db as db

# Read the file as a layout tool would, every cell and layer
path = gds
print(f"handoff: reading {path}")
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"handoff: FAIL, {path} does not load: {error}")
    sys.exit(1)

# Find the one top cell and its size
tops = [cell.name for cell in layout.top_cells()]
print(f"handoff: {len(tops)} top cells ({' '.join(tops[:5])}), {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
if tops != [top]:
    print(f"handoff: FAIL, the top cell is not {top} alone")
    sys.exit(1)
cell = layout.cell(top)
box = cell.dbbox()
print(f"handoff: {top} spans {box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um")

# Count the hardened block's copies under the top
if child:
    block = layout.cell(child)
    if block is None:
        print(f"handoff: FAIL, no cell {child} in {path}")
        sys.exit(1)
    copies = sum(1 for instance in cell.each_inst() if instance.cell_index == block.cell_index())
    print(f"handoff: {child} placed {copies} times in {top}, {block.dbbox().width():.2f} x {block.dbbox().height():.2f} um")
    if copies != int(count):
        print(f"handoff: FAIL, {copies} copies of {child}, {count} expected")
        sys.exit(1)
print(f"handoff: {path} loads")
