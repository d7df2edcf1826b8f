"""Damaged copy of a database for clock_rule_spacing.py to reject

Usage: openroad -python -exit clock_rule_spacing_bad.py DATABASE COPY
The first trunk net by name loses the trunk rule, and a new net gets a wire
beside a straight wire of the second, at the layer's own spacing.
"""

import sys

import odb

database, copy = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
trunks = sorted((net for net in block.getNets()
                 if net.getNonDefaultRule() is not None
                 and net.getNonDefaultRule().getName() == "clock_trunk"),
                key=lambda net: net.getName())
if len(trunks) < 2:
    sys.exit("clock_rule_spacing_bad: fewer than two trunk nets")
trunks[0].setNonDefaultRule(None)

# A straight wire of the second trunk on a layer of the rule
rule = trunks[1].getNonDefaultRule()
iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
iterator.begin(trunks[1].getWire())
target = None
while target is None and iterator.getNextPath(path):
    while iterator.getNextShape(path_shape):
        shape = path_shape.shape
        if shape.isVia():
            continue
        layer = shape.getTechLayer()
        layer_rule = rule.getLayerRule(layer)
        box = shape.getBox()
        if layer_rule is not None and layer_rule.getSpacing() > 0 and max(box.dx(), box.dy()) > 4 * layer.getWidth():
            target = (layer, box)
            break
if target is None:
    sys.exit("clock_rule_spacing_bad: no straight trunk wire on a layer of the rule")

layer, box = target
width = layer.getWidth()
net = odb.dbNet_create(block, "clock_rule_probe")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
if box.dy() > box.dx():
    x = box.xMax() + layer.getSpacing() + width // 2
    encoder.addPoint(x, box.yMin() + width)
    encoder.addPoint(x, box.yMax() - width)
else:
    y = box.yMax() + layer.getSpacing() + width // 2
    encoder.addPoint(box.xMin() + width, y)
    encoder.addPoint(box.xMax() - width, y)
encoder.end()
odb.write_db(db, copy)
print(f"clock_rule_spacing_bad: {trunks[0].getName()} without the rule, clock_rule_probe "
      f"beside {trunks[1].getName()} on {layer.getName()}")
