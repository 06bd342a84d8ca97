"""Nets whose routing joins a pin away from that pin's access points.

The detailed router, run on a routed database, builds every net that
crosses a routing worker's box and stops (DRT-1231) when a pin that the
net's wires touch inside the box has no access point there. Such nets
lose their wires in the eco round, so that the router lays them afresh.
Boxes are 7 gcells wide at the offsets of the first three iterations.

usage: openroad -python -exit flow/eco_pin_joins.py ROUTED.odb OUT.txt
"""

import sys

import odb

GCELL = 570
BOX = 7 * GCELL
OFFSETS = (0, -2 * GCELL, -5 * GCELL)


def boxes(x0, y0, x1, y1, offset):
    return {(bx, by)
            for bx in range((x0 - offset) // BOX, (x1 - offset) // BOX + 1)
            for by in range((y0 - offset) // BOX, (y1 - offset) // BOX + 1)}


def away_from_access(rect, points):
    for offset in OFFSETS:
        reached = set()
        for x, y in points:
            reached |= boxes(x, y, x, y, offset)
        if not boxes(*rect, offset) <= reached:
            return True
    return False


def pin_shapes(iterm):
    inst = iterm.getInst()
    x, y = inst.getLocation()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            shapes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    points = []
    for point in iterm.getPrefAccessPoints():
        px, py = point.getPoint()
        points.append((px + x, py + y))
    return shapes, points


def wire_rects(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia() or shape.layer is None:
                continue
            box = shape.shape.getBox()
            yield shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"no block in {sys.argv[1]}")

    found = {}
    joins = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = [(iterm, *pin_shapes(iterm)) for iterm in net.getITerms()]
        for layer, x0, y0, x1, y1 in wire_rects(net.getWire()):
            for iterm, shapes, points in pins:
                for pin_layer, px0, py0, px1, py1 in shapes:
                    if pin_layer != layer:
                        continue
                    rect = (max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1))
                    if rect[0] > rect[2] or rect[1] > rect[3]:
                        continue
                    joins += 1
                    if not points or away_from_access(rect, points):
                        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                        found.setdefault(net.getName(), set()).add(name)

    with open(sys.argv[2], "w") as out:
        for net in sorted(found):
            out.write(f"{net} {' '.join(sorted(found[net]))}\n")
    print(f"eco_pin_joins: {joins} joins of wires and pins, {len(found)} nets join "
          f"{sum(len(pins) for pins in found.values())} pins away from their access points")


main()
