"""Shapes of other nets closer to a clock trunk than the trunk spacing rule

Usage: openroad -python -exit clock_rule_spacing.py DATABASE REPORT
Every wire and via enclosure of a net with the trunk rule is compared with the
wires and via enclosures of every other net, and with the straps of the supply
nets, on the layers where the rule sets a spacing. The supply nets' via arrays
are not read. Exit status 1 when a trunk net has lost its rule, when no trunk
net is found, or when another net's shape lies closer than the rule allows.
"""

import collections
import math
import sys

import odb

RULE = "clock_trunk"
BUCKET = 1000

database, report = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
out = open(report, "w")


def fail(message):
    print(f"clock_rule_spacing: FAIL {message}", file=out)
    out.close()
    print(f"clock_rule_spacing: FAIL {message}")
    sys.exit(1)


rule = block.findNonDefaultRule(RULE)
if rule is None:
    fail(f"no rule {RULE} in {database}")
spacing = {}
for layer in tech.getLayers():
    if layer.getType() != "ROUTING":
        continue
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is not None and layer_rule.getSpacing() > 0:
        spacing[layer.getName()] = layer_rule.getSpacing()
if not spacing:
    fail(f"rule {RULE} sets no spacing")


# Wire shapes of a routed net
def net_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                boxes = via.getBoxes() if via is not None else shape.getVia().getBoxes()
                x, y = path_shape.point.x(), path_shape.point.y()
                for box in boxes:
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in spacing:
                        shapes.append((layer.getName(), box.xMin() + x, box.yMin() + y,
                                       box.xMax() + x, box.yMax() + y))
            else:
                layer = shape.getTechLayer().getName()
                if layer in spacing:
                    box = shape.getBox()
                    shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def strap_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in spacing:
                shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def is_trunk(net):
    if net.getSigType() != "CLOCK" or net.isSpecial() or net.getBTerms():
        return False
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            master = iterm.getInst().getMaster()
            if master.isBlock() or not master.getName().startswith(("BUF", "ICG")):
                return False
    return True


# Trunk shapes by bucket
trunks = {}
buckets = collections.defaultdict(list)
lost = []
for net in block.getNets():
    ndr = net.getNonDefaultRule()
    if ndr is not None and ndr.getName() == RULE:
        trunks[net.getName()] = net
    elif is_trunk(net):
        lost.append(net.getName())
if not trunks:
    fail(f"no net carries {RULE}")
trunk_shapes = 0
for name, net in trunks.items():
    for layer, x1, y1, x2, y2 in net_shapes(net):
        trunk_shapes += 1
        reach = spacing[layer]
        for bx in range((x1 - reach) // BUCKET, (x2 + reach) // BUCKET + 1):
            for by in range((y1 - reach) // BUCKET, (y2 + reach) // BUCKET + 1):
                buckets[(layer, bx, by)].append((name, x1, y1, x2, y2))


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


# Other nets against the trunks
close = {}
other_shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in trunks:
        continue
    shapes = strap_shapes(net) if net.isSpecial() else net_shapes(net)
    for layer, x1, y1, x2, y2 in shapes:
        other_shapes += 1
        seen = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for trunk in buckets.get((layer, bx, by), ()):
                    if trunk in seen:
                        continue
                    seen.add(trunk)
                    distance = gap((x1, y1, x2, y2), trunk[1:])
                    if distance < spacing[layer]:
                        key = (trunk[0], name, layer)
                        if key not in close or distance < close[key][0]:
                            close[key] = (distance, trunk[1:], (x1, y1, x2, y2))

units = block.getDbUnitsPerMicron()
print(f"database: {database}", file=out)
print(f"rule {RULE}: " + ", ".join(f"{layer} {spacing[layer] / units * 1000:.0f} nm"
                                    for layer in spacing), file=out)
print(f"trunk nets: {len(trunks)}, shapes {trunk_shapes}; other shapes read: {other_shapes}", file=out)
by_layer = collections.Counter(key[2] for key in close)
for key in sorted(close):
    distance, trunk, other = close[key]
    print(f"close: {key[0]} {key[1]} {key[2]} {distance / units * 1000:.1f} nm "
          f"at ({trunk[0] / units:.3f} {trunk[1] / units:.3f})", file=out)
for name in sorted(lost):
    print(f"lost: {name} drives only tree buffers and gates but has no rule", file=out)
summary = (f"{len(trunks)} trunk nets, {len(close)} close pairs "
           f"({', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items())) or 'none'}), "
           f"{len(lost)} trunk nets without the rule")
if close or lost:
    fail(summary)
print(f"clock_rule_spacing: PASS {summary}", file=out)
out.close()
print(f"clock_rule_spacing: PASS {summary}")
