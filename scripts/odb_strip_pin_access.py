"""Writes a copy of a database without the detailed router's pin access data:
every access point is deleted and every instance's pin access index reset.
Run with openroad -python; ODB is the input, OUT the copy.
"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()

points = list(block.getAccessPoints())
for point in points:
    odb.dbAccessPoint.destroy(point)
for inst in block.getInsts():
    inst.setPinAccessIdx(0)
print(f"odb_strip_pin_access: {len(points)} access points deleted from {os.environ['ODB']}")

odb.write_db(db, os.environ["OUT"])
