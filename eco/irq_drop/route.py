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


# The router reads the guides of special nets too and stops on them, so a
# held net's guides are kept aside with its wire.


def named(boxes):
    return [(item[0].getName(), *item[1:]) for item in boxes]


def hold():
    held = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in changed:
            continue
        boxes = shapes(wire)
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                  for guide in net.getGuides()]
        wire.detach()
        special = odb.dbSWire_create(net, "FIXED")
        for item in boxes:
            odb.dbSBox_create(special, *item, "NONE")
        net.setSpecial()
        net.clearGuides()
        held.append((net, wire, special, guides, boxes))
    print(f"ECO 1: {len(held)} unchanged nets held, {len(changed)} nets free")
    return held


def release(held):
    moved = 0
    for net, wire, special, guides, boxes in held:
        odb.dbSWire_destroy(special)
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested in guides:
            odb.dbGuide_create(net, layer, via_layer, box, congested)
        now = net.getWire()
        if now is None or named(shapes(now)) != named(boxes):
            moved += 1
    print(f"ECO 1: {moved} held nets have other wires after routing")


def violating_nets(report):
    """Nets named by the router's violation report."""
    if not os.path.exists(report):
        raise SystemExit(f"ECO 1: the router wrote no violation report ({report})")
    nets = set()
    with open(report) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    kind, _, name = source.partition(":")
                    if kind == "net" and block.findNet(name) is not None:
                        nets.add(name)
    return nets


# Access points stored by the released route are cleared, so that the router
# writes fresh ones for every pin. With them kept, its writer crashed at the
# end of a routing call that held special nets.
def clear_access_points():
    patterns = set()
    for inst in block.getInsts():
        patterns.add((inst.getMaster().getName(), inst.getPinAccessIdx()))
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, index in sorted(patterns):
        if index < 0:
            continue
        for mterm in masters[name].getMTerms():
            for mpin in mterm.getMPins():
                mpin.clearPinAccess(index)


# A violation against a held wire cannot be mended by the router. The held
# nets that it names are added to the change list and the script stops with
# exit code 3: the global route session then destroys their wires and routes
# them again with the changed nets, so that they come back here with fresh
# guides (a freed wire kept its old guides, which the router refused with
# DRT-0218), and this script runs again from that session's database.
options = os.environ.get("ROUTE_OPTIONS", "")
FREED = 3


def route():
    report = f"{out}/eco1_route_drc.rpt"
    held = hold()
    design.evalTclString(f"detailed_route -or_seed 17 -droute_end_iter 12 -verbose 1 {options} -output_drc {report}")
    release(held)
    named = violating_nets(report)
    if named:
        freed = sorted(named - changed)
        if not freed:
            raise SystemExit(f"ECO 1: routing violations remain on changed nets {sorted(named)[:5]}, see {report}")
        with open(f"{out}/eco1_changes.txt", "a") as handle:
            for name in freed:
                handle.write(f"net {{{name}}}\n")
        with open(f"{out}/eco1_freed.txt", "a") as handle:
            for name in freed:
                handle.write(f"{name}\n")
        print(f"ECO 1: violations name {len(named)} nets, {len(freed)} of them held, now freed: {freed}")
        raise SystemExit(FREED)
    unrouted = [name for name in sorted(changed) if (net := block.findNet(name)) is not None
                and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        raise SystemExit(f"ECO 1: {len(unrouted)} changed nets without a wire after routing: {unrouted[:5]}")


if os.environ.get("CLEAR_ACCESS", "1") == "1":
    clear_access_points()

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
