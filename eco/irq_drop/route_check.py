# Rule check around ECO 1's routed nets, with every wire in its final form,
# run with openroad -python on route.py's result
#
# While the changed nets are routed, every other net stands as fixed special
# wiring, and the router's own checks during routing missed a met1 spacing
# violation between a rerouted clock leaf and a held net's via landing
# (runs/r23). The checker, run in the routing session, still saw the held
# wires as special and missed it too, so it runs here, in a session of its
# own, over each changed net's extent, 2 um wider on every side. A held net
# that a violation with a changed net names joins the change list and the script stops with exit
# code 3, as route.py does; a violation between changed nets alone, or one
# that names no net, stops it with an error.
#
# IN: route.py's 6_1_fill.odb; OUT: the folder with eco1_changes.txt.

import os
import re
import sys

import odb

MARGIN_UM = 2.0


def wire_extent(wire):
    """Lower-left and upper-right corners of a wire's segments and vias."""
    xs, ys = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


def merged(boxes):
    """Boxes merged until none overlaps another."""
    boxes = list(boxes)
    changed = True
    while changed:
        changed = False
        result = []
        for box in boxes:
            for index, other in enumerate(result):
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    result[index] = (min(box[0], other[0]), min(box[1], other[1]),
                                     max(box[2], other[2]), max(box[3], other[3]))
                    changed = True
                    break
            else:
                result.append(box)
        boxes = result
    return boxes


def violations(block, report):
    """Net names of each violation in a checker report."""
    found = []
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                found.append(set())
            elif line.strip().startswith("srcs:") and found:
                for source in line.split()[1:]:
                    kind, _, name = source.partition(":")
                    if kind == "net" and block.findNet(name) is not None:
                        found[-1].add(name)
    return found


def check(design, block, names, report):
    """Nets named by violations around the given nets, and the count of
    violations. A report that cannot be read stops the script."""
    margin = block.micronsToDbu(MARGIN_UM)
    boxes = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        extent = wire_extent(net.getWire())
        if extent:
            boxes.append((extent[0] - margin, extent[1] - margin, extent[2] + margin, extent[3] + margin))
    # A violation that names no changed net lies among held wires, which are
    # the released ones unchanged (route.py compares them), and sign-off
    # passed those; the checker here holds a non-default-rule net to other
    # spacing than sign-off does (the clock trunks), so such a violation is
    # counted apart and not acted on.
    nets = set()
    count = 0
    held_only = 0
    for index, box in enumerate(merged(boxes)):
        path = f"{report}.{index}"
        design.evalTclString(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} -output_file {path}")
        for sources in violations(block, path):
            if sources & names:
                count += 1
                nets |= sources
            elif sources:
                held_only += 1
            else:
                count += 1
    print(f"ECO 1: rule check over {len(boxes)} routed nets in {len(merged(boxes))} windows: {count} violations "
          f"that touch a changed net or name none, {held_only} among held wires alone")
    return nets, count


if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    out = os.environ["OUT"]
    design.evalTclString(f"set_thread_count {os.environ.get('CORES', '1')}")
    changed = set()
    with open(f"{out}/eco1_changes.txt") as handle:
        for line in handle:
            match = re.match(r"net \{?(.*?)\}?$", line.strip())
            if match:
                changed.add(match.group(1))
    named, count = check(design, block, changed, f"{out}/eco1_route_check.rpt")
    if count and not named:
        sys.exit(f"ECO 1: {count} violations name no net, see {out}/eco1_route_check.rpt.*")
    freed = sorted(named - changed)
    if named and not freed:
        sys.exit(f"ECO 1: violations between changed nets remain: {sorted(named)[:5]}")
    if freed:
        with open(f"{out}/eco1_changes.txt", "a") as handle:
            for name in freed:
                handle.write(f"net {{{name}}}\n")
        with open(f"{out}/eco1_freed.txt", "a") as handle:
            for name in freed:
                handle.write(f"{name}\n")
        print(f"ECO 1: the rule check names {len(named)} nets, {len(freed)} of them held, now freed: {freed}")
        sys.exit(3)
