# Open wires of nets that only lost pins, run with openroad -python
#
# A net that only lost pins keeps its wire (eco.tcl, change list). Where the
# router had passed that wire through the pin of a removed cell, the wire
# falls into pieces. This script joins each such net's wire shapes, via
# shapes and remaining pin shapes by touching rectangles on the same layer,
# and lists every net whose pins no longer lie in one piece, or whose wire
# has pieces that touch no pin (metal left floating between removed pins),
# as changed, so that the global and detailed route sessions route it again.
# The others keep their wires; a stub that ended on a removed pin stays, as
# part of a piece with pins.
#
# IN: the repaired database; OUT: the folder with eco1_changes.txt, where
# the opens are appended, and eco1_opens.txt, which lists every checked net.

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()
out = os.environ["OUT"]

lost = []
changed = set()
with open(f"{out}/eco1_changes.txt") as handle:
    for line in handle:
        match = re.match(r"(net|lost) \{?(.*?)\}?$", line.strip())
        if match and match.group(1) == "net":
            changed.add(match.group(2))
        elif match:
            lost.append(match.group(2))


def box(layer, x0, y0, x1, y1):
    return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def wire_boxes(wire):
    """Boxes of a wire; the boxes of one via carry the same group number."""
    found = []
    groups = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for cut in via.getBoxes():
                    found.append(box(cut.getTechLayer().getName(), x + cut.xMin(), y + cut.yMin(),
                                     x + cut.xMax(), y + cut.yMax()))
                    groups.append(("via", x, y, via.getName()))
            else:
                rect = item.getBox()
                found.append(box(shape.layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                groups.append(None)
    return found, groups


def pin_boxes(iterm):
    found = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            low = odb.Point(geometry.xMin(), geometry.yMin())
            high = odb.Point(geometry.xMax(), geometry.yMax())
            transform.apply(low)
            transform.apply(high)
            found.append(box(geometry.getTechLayer().getName(), low.getX(), low.getY(), high.getX(), high.getY()))
    return found


def pieces(boxes, owners):
    """Union-find over boxes that touch on the same layer; boxes with the
    same owner (one via, or one pin) are one conductor."""
    parent = list(range(len(boxes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first_of = {}
    for index, owner in enumerate(owners):
        if owner is not None:
            parent[find(index)] = find(first_of.setdefault(owner, index))
    for first in range(len(boxes)):
        layer, x0, y0, x1, y1 = boxes[first]
        for second in range(first + 1, len(boxes)):
            other, u0, v0, u1, v1 = boxes[second]
            if layer == other and x0 <= u1 and u0 <= x1 and y0 <= v1 and v0 <= y1:
                parent[find(first)] = find(second)
    return [find(index) for index in range(len(boxes))]


opens = []
report = []
for name in sorted(set(lost) - changed):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        report.append(f"{name}: no wire")
        continue
    shapes, owners = wire_boxes(net.getWire())
    pins = 0
    for iterm in net.getITerms():
        boxes = pin_boxes(iterm)
        shapes += boxes
        owners += [("pin", pins)] * len(boxes)
        pins += 1
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes = [box(item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax())
                     for item in bpin.getBoxes()]
            shapes += boxes
            owners += [("pin", pins)] * len(boxes)
        pins += 1
    roots = pieces(shapes, owners)
    with_pins = {root for root, owner in zip(roots, owners) if owner is not None and owner[0] == "pin"}
    stubs = len(set(roots) - with_pins)
    state = "open" if len(with_pins) > 1 else "floating pieces" if stubs else "joined"
    report.append(f"{name}: {pins} pins, {len(with_pins)} pieces with pins, {stubs} pieces without, {state}")
    if state != "joined":
        opens.append(name)

with open(f"{out}/eco1_opens.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
with open(f"{out}/eco1_changes.txt", "a") as handle:
    for name in opens:
        handle.write(f"net {{{name}}}\n")
print(f"ECO 1: {len(report)} nets that only lost pins checked, {len(opens)} open or with floating pieces, "
      f"listed for routing: {opens}")
