"""Damaged copy for make odb-compare-bad: the first placed standard cell moved
one site to the right. Run with openroad -python; ODB is the input, OUT the copy.
"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()

for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and inst.getPlacementStatus() == "PLACED":
        x, y = inst.getLocation()
        inst.setLocation(x + master.getSite().getWidth(), y)
        print(f"odb_compare_bad: moved {inst.getName()} from ({x}, {y}) by one site")
        break

odb.write_db(db, os.environ["OUT"])
