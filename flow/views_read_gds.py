# GDS view: one top cell, and every referenced cell defined
# The SRAM macros have no layout in the kit, so their cells are empty by design
# and are only counted.

import os
import re
import sys

import klayout.db as db

path = os.environ["VIEW_GDS"]
layout = db.Layout()
layout.read(path)

top_cells = layout.top_cells()
if [cell.name for cell in top_cells] != ["xbar"]:
    print(f"views_read: FAIL top cells {[cell.name for cell in top_cells]}, expected xbar only")
    sys.exit(1)
top = top_cells[0]

empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
macros = [name for name in empty if re.fullmatch(r"fake(ram|regfile)_\w+", name)]
for name in sorted(set(empty) - set(macros)):
    print(f"Error: cell {name} has no shapes and no instances")

box = top.dbbox()
print(f"views_read: {layout.cells()} cells, {len(macros)} empty macro cells, top xbar {box.width():.3f} x {box.height():.3f} um")
print(f"views_read: {top.child_instances()} instances in xbar")
print("views_read: done")
