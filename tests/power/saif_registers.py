#!/usr/bin/env python3
"""Lists the SAIF nets under one scope (name, toggle count, high time) and the element width of each 2-D array."""
import re
import sys

ELEMENT = re.compile(r"^(.*)\[\d+\]\[(\d+)\]$")
NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")


def main():
    saif, scope, listing = sys.argv[1], sys.argv[2].split("/"), sys.argv[3]
    path = []
    groups = []
    nets = 0
    widths = {}
    with open(saif) as source, open(listing, "w") as out:
        for line in source:
            text = line.strip()
            if text.startswith("(DURATION"):
                out.write(f"duration {text.split()[1].rstrip(')')}\n")
            elif text.startswith("(INSTANCE"):
                groups.append("instance")
                path.append(text.split()[1].replace("\\", ""))
            elif text == "(NET":
                groups.append("net")
            elif text == ")" and groups:
                if groups.pop() == "instance":
                    path.pop()
            else:
                match = NET.match(text)
                if match and path[:len(scope)] == scope:
                    name = "/".join(path[len(scope):] + [match.group(1).replace("\\", "")])
                    out.write(f"{name} {match.group(3)} {match.group(2)}\n")
                    nets += 1
                    element = ELEMENT.match(name)
                    if element:
                        base, bit = element.group(1), int(element.group(2))
                        widths[base] = max(widths.get(base, 0), bit + 1)
        for base, width in widths.items():
            out.write(f"width {base} {width}\n")
    print(f"{nets} nets under {'/'.join(scope)}")
    return 0 if nets else 1


if __name__ == "__main__":
    sys.exit(main())
