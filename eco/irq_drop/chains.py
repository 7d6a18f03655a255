#!/usr/bin/env python3
"""Scan chains of the released final netlist after the ECO's register removals, rebalanced by moving chain segments.

A chain that loses flops is brought back within the floorplan check's balance (1% of the longest chain) by
splicing segments of consecutive flops out of the longest chains into it. A segment and the two pairs it leaves
and joins are flops on one clock root, so no lockup latch is needed, and the cheapest segments by added wire are
taken. The splices are appended to the patch as Tcl, and the chain lengths before and after are reported.
"""

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
from trace_chains import (CHAIN_COUNT, CannotRun, Design, clean, clock_root, parse_netlist, read_liberty,  # noqa: E402
                          read_models, trace)

BALANCE = 0.01
SEGMENT_SEARCH = 40


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch", required=True, help="folder of patch.json and patch.tcl")
    parser.add_argument("--locations", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    library.update(read_models(args.models))
    design = Design(parse_netlist(args.final), library)
    with open(os.path.join(args.patch, "patch.json")) as handle:
        removed = set(json.load(handle)["removed"])
    where = {}
    with open(args.locations) as handle:
        for line in handle:
            name, x, y = line.split()
            where[clean(name.replace("\\", ""))] = (int(x), int(y))

    # Chains, with each element's clock root
    problems = []
    chains = [trace(design, chain, problems) for chain in range(CHAIN_COUNT)]
    if problems:
        raise CannotRun(f"the released chains do not trace: {problems[:3]}")
    memo = {}
    for found in chains:
        for element in found["elements"]:
            element["root"] = clock_root(design, element["number"], element["clock"], memo)
            element["place"] = where[element["path"]]
            element["name"] = design.instances[element["number"]][0]
    before = [len(found["elements"]) for found in chains]
    missing = removed - {element["path"] for found in chains for element in found["elements"]}
    if missing:
        raise CannotRun(f"removed registers on no chain: {sorted(missing)[:4]}")
    lists = [[element for element in found["elements"] if element["path"] not in removed] for found in chains]

    def plain(element, root):
        return element["kind"] == "ff" and not element["falling"] and element["root"] == root

    def distance(first, second):
        return abs(first["place"][0] - second["place"][0]) + abs(first["place"][1] - second["place"][1])

    # Splices, shortest chain first, from the longest chains
    splices = []
    while True:
        lengths = [len(elements) for elements in lists]
        longest, shortest = max(lengths), min(lengths)
        if longest - shortest <= max(2, BALANCE * max(before)):
            break
        target = lengths.index(shortest)
        count = (longest - shortest + 1) // 2
        donors = [chain for chain, length in enumerate(lengths) if length == longest and chain != target]
        best = None
        grid = defaultdict(list)
        for chain in donors:
            for position, element in enumerate(lists[chain]):
                grid[(element["place"][0] // 100000, element["place"][1] // 100000)].append((chain, position))
        elements = lists[target]
        for at in range(1, len(elements)):
            left, right = elements[at - 1], elements[at]
            root = left["root"]
            if not (plain(left, root) and plain(right, root)):
                continue
            cx, cy = left["place"][0] // 100000, left["place"][1] // 100000
            near = [entry for dx in (-1, 0, 1) for dy in (-1, 0, 1) for entry in grid.get((cx + dx, cy + dy), [])]
            for chain, start in near[:SEGMENT_SEARCH]:
                donor = lists[chain]
                end = start + count - 1
                if start < 1 or end + 1 >= len(donor) - 1:
                    continue
                segment = donor[start:end + 1]
                before_segment, after_segment = donor[start - 1], donor[end + 1]
                if not all(plain(element, root) for element in segment + [before_segment, after_segment]):
                    continue
                cost = (distance(left, segment[0]) + distance(segment[-1], right) + distance(before_segment, after_segment)
                        - distance(before_segment, segment[0]) - distance(segment[-1], after_segment)
                        - distance(left, right))
                if best is None or cost < best[0]:
                    best = (cost, chain, start, at)
        if best is None:
            raise CannotRun(f"no segment of {count} flops found for chain {target}")
        cost, chain, start, at = best
        segment = lists[chain][start:start + count]
        left, right = lists[target][at - 1], lists[target][at]
        before_segment, after_segment = lists[chain][start - 1], lists[chain][start + count]
        splices.append({"from": chain, "to": target, "flops": [element["name"] for element in segment],
                        "joined": [before_segment["name"], after_segment["name"]],
                        "between": [left["name"], right["name"]], "added_wire_um": cost / 1000})
        del lists[chain][start:start + count]
        lists[target][at:at] = segment

    # Tcl: each pin named takes the net that another pin holds when the splice starts
    lines = ["", "# Chain splices, generated by eco/irq_drop/chains.py", "set eco_splices {"]
    for splice in splices:
        first, last = splice["flops"][0], splice["flops"][-1]
        after_segment, right = splice["joined"][1], splice["between"][1]
        moves = [(after_segment, "SCD", first, "SCD"), (first, "SCD", right, "SCD"), (right, "SCD", last, "Q")]
        lines.append("  {" + " ".join(f"{{{{{odb_name(pin_of)}}} {pin} {{{odb_name(source)}}} {source_pin}}}"
                                      for pin_of, pin, source, source_pin in moves) + "}")
    lines += ["}", ""]
    with open(os.path.join(args.patch, "patch.tcl"), "a") as handle:
        handle.write("\n".join(lines))
    after = [len(elements) for elements in lists]
    report = {"before": before, "after_removal": [before[i] - sum(e["path"] in removed for e in chains[i]["elements"])
                                                  for i in range(CHAIN_COUNT)],
              "after": after, "splices": splices}
    with open(os.path.join(args.patch, "chains.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"chains before: {before}")
    print(f"after removal: {report['after_removal']}")
    print(f"after splices: {after}")
    for splice in splices:
        print(f"splice: {len(splice['flops'])} flops from chain {splice['from']} to chain {splice['to']}, "
              f"{splice['added_wire_um']:.0f} um of added wire")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"chains: {error}")
        sys.exit(1)
