# Detailed route of ECO 1's changed nets, with every other wire held
#
# The detailed router also moves wires of nets that did not change, so each
# of those is held as a special net for the routing call: its wire is
# detached, its shapes stand as special wires, and afterwards the special
# wires go and the same wire is attached again. Only the changed nets, and
# nets without a wire, are routed.

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()
out = os.environ["OUT"]
design.evalTclString("source flow/pre_global_route.tcl")

changed = set()
with open(f"{out}/eco1_changes.txt") as handle:
    for line in handle:
        match = re.match(r"net \{?(.*?)\}?$", line.strip())
        if match:
            changed.add(match.group(1))


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                found.append((item.getTechVia() or item.getVia(), shape.point.getX(), shape.point.getY()))
            else:
                box = item.getBox()
                found.append((shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def hold():
    held = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in changed:
            continue
        boxes = shapes(wire)
        wire.detach()
        special = odb.dbSWire_create(net, "FIXED")
        for item in boxes:
            odb.dbSBox_create(special, *item, "NONE")
        net.setSpecial()
        net.clearGuides()
        held.append((net, wire, special))
    print(f"ECO 1: {len(held)} unchanged nets held, {len(changed)} changed nets free")
    return held


def release(held):
    for net, wire, special in held:
        odb.dbSWire_destroy(special)
        net.clearSpecial()
        wire.attach(net)


def route():
    held = hold()
    design.evalTclString(f"detailed_route -or_seed 17 -droute_end_iter 64 -verbose 1 "
                         f"-output_drc {out}/eco1_route_drc.rpt")
    release(held)
    unrouted = [name for name in sorted(changed) if (net := block.findNet(name)) is not None
                and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        raise SystemExit(f"ECO 1: {len(unrouted)} changed nets without a wire after routing: {unrouted[:5]}")


# Routing and antenna rounds
# Rerouted long nets can break the rule, so repair and routing repeat up to
# three times.
route()
for round in range(3):
    if not int(design.evalTclString("check_antennas")):
        break
    design.evalTclString("repair_antennas")
    route()
if int(design.evalTclString("check_antennas")):
    raise SystemExit("ECO 1: antenna violations remain after three repair rounds")

design.evalTclString("filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 "
                     "sky130_fd_sc_hd__fill_8}")
design.evalTclString("source flow/connect_supplies.tcl")
design.evalTclString("source flow/port_net_names.tcl")
design.evalTclString("port_net_names")
design.writeDb(f"{out}/6_1_fill.odb")
