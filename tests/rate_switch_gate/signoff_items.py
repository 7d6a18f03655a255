#!/usr/bin/env python3
"""Sign-off's figures for the items that judge the clock's duty-cycle distortion, read from its timing reports.

Sign-off's timing propagates rise and fall separately. This script reads, from the tables that its slack group
wrote for each mode and corner (timing/MODE/CORNER/sta.tsv of a sign-off run), the worst pulse-width slack over
every register clock pin, and the worst setup and hold slack of the paths that start or end half a cycle from
their other edge: SRAM reads, the clock muxes' falling-edge enable flops and the scan lockup latches. It judges
nothing: the slack check of sign-off does.
"""

import argparse
import glob
import os
import re
import sys

KINDS = (
    ("SRAM reads", lambda start, end: "/u_sram/" in start),
    ("falling-edge mux flops", lambda start, end: bool(re.search(r"u_en_[ab]_fall/", start + " " + end))),
    ("lockup latches", lambda start, end: start.startswith("scan_lockup_") or end.startswith("scan_lockup_")),
)


def read(path):
    widths = []
    paths = {kind: {"max": [], "min": []} for kind, _ in KINDS}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "width":
                widths.append((float(fields[1]), fields[2]))
            elif fields[0] == "slack":
                side, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if role in ("recovery", "removal"):
                    continue
                for kind, test in KINDS:
                    if test(start, end):
                        paths[kind][side].append((slack, start, end))
    return widths, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/walvis_rch")
    args = parser.parse_args()
    tables = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        print(f"signoff items: no timing tables under {args.run}")
        return 1
    seen = {kind: 0 for kind, _ in KINDS}
    print(f"{'mode':7} {'corner':13} {'pins':>7} {'width':>7}  {'item':24} {'paths':>5} {'setup':>7} {'hold':>7}")
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        widths, paths = read(table)
        if not widths:
            print(f"signoff items: {table} holds no pulse-width rows")
            return 1
        width, pin = min(widths)
        first = True
        for kind, _ in KINDS:
            found = paths[kind]
            count = len(found["max"]) + len(found["min"])
            seen[kind] += count
            setup = f"{min(found['max'])[0]:7.3f}" if found["max"] else f"{'-':>7}"
            hold = f"{min(found['min'])[0]:7.3f}" if found["min"] else f"{'-':>7}"
            lead = f"{mode:7} {corner:13} {len(widths):7} {width:7.3f}" if first else " " * 36
            print(f"{lead}  {kind:24} {count:5} {setup} {hold}")
            first = False
        print(f"{'':36}  worst width at {pin}")
    print("width: worst pulse-width slack over the register clock pins (pins); setup, hold: worst slack of the")
    print("item's paths in that mode and corner (paths: setup and hold endpoints counted together); times in ns")
    missing = [kind for kind, count in seen.items() if not count]
    if missing:
        print(f"signoff items: no paths found for {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
