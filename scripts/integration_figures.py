# Layout figures of the integration notes, run with openroad -python
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

import odb

MODES = ("full", "legacy", "shift")
CLOCKS = ("clk_hi", "clk_lo", "aclk", "scan_clk")
RATE_CLOCK = {"full": "clk_hi", "legacy": "clk_lo", "shift": "scan_clk"}
# Corner names of the clock metrics script and of sign-off, in table order
CORNERS = (("slow", "ss_100C_1v60", "ss"), ("typical", "tt_025C_1v80", "tt"), ("fast", "ff_n40C_1v95", "ff"))
SIDES = ("west", "south", "east", "north")
PARTS = ("source", "pins", "budgets", "insertion", "skew", "scan", "power")
ROOT_NAMES = {"u_rc_scan_mux": "clk_rc", "u_aclk_scan_mux": "aclk", "scan_out": "scan_out"}


class Unusable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unusable(f"missing {path}")
    with open(path, errors="replace") as file:
        return file.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a number") from None


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def ns(value):
    return f"{value:.3f}"


def span(low, high):
    low, high = f"{low:.2f}", f"{high:.2f}"
    return low if low == high else f"{low} to {high}"


# Pins
def read_block(path):
    if not os.path.isfile(path):
        raise Unusable(f"missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unusable(f"{path} holds no block")
    return chip.getBlock()


def pin_figures(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    groups = {}
    supplies = {}
    for port in block.getBTerms():
        name = port.getName()
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise Unusable(f"port {name} has no pin shape")
        if port.getSigType() in ("POWER", "GROUND"):
            layers = sorted({box.getTechLayer().getName() for box in boxes})
            supplies[name] = (port.getSigType().lower(), ", ".join(layers), len(boxes))
            continue
        if len(boxes) != 1:
            raise Unusable(f"port {name} has {len(boxes)} pin shapes, one expected")
        box = boxes[0]
        if box.xMin() == die.xMin():
            side, along = "west", (box.yMin() + box.yMax()) / 2
        elif box.xMax() == die.xMax():
            side, along = "east", (box.yMin() + box.yMax()) / 2
        elif box.yMin() == die.yMin():
            side, along = "south", (box.xMin() + box.xMax()) / 2
        elif box.yMax() == die.yMax():
            side, along = "north", (box.xMin() + box.xMax()) / 2
        else:
            raise Unusable(f"port {name} is on no die edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = groups.setdefault(base, {"direction": port.getIoType().lower(), "bits": {}})
        entry["bits"][bit] = (side, box.getTechLayer().getName(), along / dbu)

    rows = []
    for base, entry in groups.items():
        bits = entry["bits"]
        order = sorted(bits, key=lambda bit: -1 if bit is None else bit)
        sides = sorted({bits[bit][0] for bit in order}, key=SIDES.index)
        layers = sorted({bits[bit][1] for bit in order})
        places = [bits[bit][2] for bit in order]
        if order == [None]:
            width = "1"
        elif order == list(range(len(order))):
            width = f"[{len(order) - 1}:0]"
        else:
            width = ", ".join(str(bit) for bit in order)
        listing = ", ".join(f"{place:.2f}" for place in places) if len(places) > 1 else ""
        key = (SIDES.index(sides[0]), min(places))
        rows.append((key, [f"``{base}``", entry["direction"], width, ", ".join(sides), ", ".join(layers),
                           span(min(places), max(places)), listing]))
    rows.sort(key=lambda item: item[0])
    size = (die.dx() / dbu, die.dy() / dbu)
    return size, [row for _, row in rows], supplies, sum(len(entry["bits"]) for entry in groups.values())


def macro_instances(block):
    return {inst.getName().replace("\\", "") for inst in block.getInsts() if inst.getMaster().isBlock()}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Clock metrics
INSERTION_ROW = re.compile(r"^(clk_hi|clk_lo|aclk|scan_clk)\s+(\S+(?: flops)?)\s+(\d+)\s+([\d.]+)\s+\S+\s+([\d.]+)"
                           r"\s+\S+\s+(pass|FAIL)$")
SKEW_ROW = re.compile(r"^(clk_rc|aclk)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+\S+\s+\S+\s+(pass|FAIL)$")


def read_log(path, mode, corner):
    text = read_text(path)
    done = re.search(rf"^clock_metrics: {mode} {corner} done, (\d+) failures$", text, re.M)
    if not done:
        raise Unusable(f"{path} has no closing line; the session did not finish")
    if not re.search(r"^Parasitics read from \S+\.spef$", text, re.M):
        raise Unusable(f"{path} was not run on an extraction")
    reasons = re.findall(r"^clock_metrics: FAIL (.*)$", text, re.M)
    if len(reasons) != int(done.group(1)):
        raise Unusable(f"{path}: {len(reasons)} FAIL lines against {done.group(1)} failures counted")

    def section(header):
        lines = text.splitlines()
        starts = [index for index, line in enumerate(lines) if line.startswith(header)]
        if len(starts) != 1:
            raise Unusable(f"{path}: no table headed '{header}'")
        rows = []
        for line in lines[starts[0] + 1:]:
            if not line.strip():
                break
            rows.append(line)
        return rows

    insertion = {}
    for line in section("clock     drives"):
        match = INSERTION_ROW.match(line)
        if not match:
            raise Unusable(f"{path}: unparsed line in the insertion table: {line}")
        clock, drives, sinks, late, early, result = match.groups()
        insertion[clock] = {"drives": drives, "sinks": int(sinks), "late": number(late, path),
                            "early": number(early, path), "result": result}
    if set(insertion) != set(CLOCKS):
        raise Unusable(f"{path}: insertion table has {sorted(insertion)}, not the four clocks")

    skew = {}
    for line in section("tree    clock"):
        match = SKEW_ROW.match(line)
        if not match:
            raise Unusable(f"{path}: unparsed line in the skew table: {line}")
        tree, clock, sinks, late, early, result = match.groups()
        skew[tree] = {"clock": clock, "sinks": int(sinks), "late": number(late, path), "early": number(early, path),
                      "result": result}
    if set(skew) != {"clk_rc", "aclk"}:
        raise Unusable(f"{path}: skew table has {sorted(skew)}, not clk_rc and aclk")
    return {"insertion": insertion, "skew": skew, "reasons": reasons}


def read_sinks(path):
    rows = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or fields[4] not in ("rise", "fall") or fields[7] not in ("0", "1"):
            raise Unusable(f"{path}: unparsed line {line_number}: {line}")
        pin, tree, part, clock, edge, early, late, port = fields
        rows.append({"pin": pin, "tree": tree, "clock": clock, "early": number(early, path),
                     "late": number(late, path), "port": port == "1"})
    if not rows:
        raise Unusable(f"{path} lists no sink")
    return rows


def mean_arrival(rows, clock, macros):
    # Mean as the constraints take it, midway between early and late at each register and without SRAM clock pins
    values = [(row["early"] + row["late"]) / 2 for row in rows
              if row["clock"] == clock and row["pin"].rsplit("/", 1)[0] not in macros]
    if not values:
        raise Unusable(f"no register on {clock}")
    return sum(values) / len(values)


def port_offsets(rows, clock, mean):
    values = [(row["early"] + row["late"]) / 2 - mean for row in rows if row["port"] and row["clock"] == clock]
    if not values:
        raise Unusable(f"no port register on {clock}")
    return min(values), max(values)


def balance(full_rows, legacy_rows):
    full = {row["pin"]: row for row in full_rows if row["port"]}
    legacy = {row["pin"]: row for row in legacy_rows if row["port"]}
    if not full or set(full) != set(legacy):
        raise Unusable(f"port registers differ between full ({len(full)}) and legacy ({len(legacy)})")
    worst = None
    for pin in sorted(full):
        if full[pin]["clock"] != "clk_hi" or legacy[pin]["clock"] != "clk_lo":
            raise Unusable(f"{pin} is not on clk_hi in full and clk_lo in legacy mode")
        late = full[pin]["late"] - legacy[pin]["late"]
        early = full[pin]["early"] - legacy[pin]["early"]
        if worst is None or max(abs(late), abs(early)) > max(abs(worst[1]), abs(worst[2])):
            worst = (pin, late, early)
    return len(full), worst


# Scan
CHAIN_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+(\S+), (\S+)$")
ELEMENT_ROW = re.compile(r"^\s+(\d+) (ff|latch)\s+(\S+)\s+((?:\S+:\S+\s+)*)(\S+) (\S+)$")


def read_scan(folder):
    log = read_text(os.path.join(folder, "trace.log"))
    lines = log.splitlines()
    if not lines or not lines[0].startswith("chain  flops"):
        raise Unusable(f"{folder}/trace.log does not begin with the chain table")
    chains = {}
    for line in lines[1:]:
        if line.startswith("scan flops"):
            break
        match = CHAIN_ROW.match(line)
        if not match:
            raise Unusable(f"{folder}/trace.log: unparsed line: {line}")
        chain, flops, latches, buffers, inverted, first, last = match.groups()
        chains[int(chain)] = {"flops": int(flops), "latches": int(latches), "buffers": int(buffers)}
    if sorted(chains) != list(range(16)):
        raise Unusable(f"{folder}/trace.log lists chains {sorted(chains)}, not 0 to 15")
    summary = re.search(r"^scan flops (\d+), on chains (\d+), longest chain (\d+), shortest (\d+)$", log, re.M)
    verdict = re.search(r"^scan chains: (PASS|FAIL) \((\d+) problems\)$", log, re.M)
    pulses = dict((port, (int(reset), int(preset))) for port, reset, preset in
                  re.findall(r"^(rst_n|aresetn) pulse in test mode: (\d+) chain flops reset, (\d+) set", log, re.M))
    if not summary or not verdict or set(pulses) != {"rst_n", "aresetn"}:
        raise Unusable(f"{folder}/trace.log lacks its summary lines")
    if verdict.group(1) != "PASS":
        raise Unusable(f"the chain trace in {folder} did not pass ({verdict.group(2)} problems)")

    # Roots and lockup latches from the listing
    chain = None
    for line_number, line in enumerate(read_text(os.path.join(folder, "chains.txt")).splitlines(), 1):
        heading = re.fullmatch(r"chain (\d+)", line)
        if heading:
            chain = chains[int(heading.group(1))]
            chain.update(roots={}, lockups=[], elements=[])
            continue
        match = ELEMENT_ROW.match(line)
        if not match or chain is None:
            raise Unusable(f"{folder}/chains.txt: unparsed line {line_number}: {line}")
        position, kind, root, _, cell, path = match.groups()
        if root not in ROOT_NAMES:
            raise Unusable(f"{folder}/chains.txt: line {line_number} is on no known root: {line}")
        chain["elements"].append((int(position), kind, ROOT_NAMES[root], cell, path))
    for index, chain in chains.items():
        if "elements" not in chain:
            raise Unusable(f"{folder}/chains.txt has no listing of chain {index}")
        elements = chain["elements"]
        for place, (position, kind, root, cell, path) in enumerate(elements):
            if kind == "ff":
                chain["roots"][root] = chain["roots"].get(root, 0) + 1
                continue
            following = next((item[2] for item in elements[place + 1:] if item[1] == "ff"), "scan_out")
            chain["lockups"].append((path, cell.replace("sky130_fd_sc_hd__", ""), position, root, following))
        flops = sum(chain["roots"].values())
        if flops != chain["flops"]:
            raise Unusable(f"chain {index}: {flops} flops in chains.txt against {chain['flops']} in trace.log")
        chain["last_root"] = next(item[2] for item in reversed(elements) if item[1] == "ff")

    simulation = None
    run_log = os.path.join(folder, "run.log")
    if os.path.isfile(run_log):
        found = re.search(r"^SCAN SHIFT (PASS|FAIL)(.*)$", read_text(run_log), re.M)
        if not found:
            raise Unusable(f"{run_log} has no SCAN SHIFT line")
        simulation = found.group(0)
    return chains, summary, pulses, simulation


# Sign-off report
def read_signoff(folder, odb_path):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise Unusable(f"{report_path}: {error}") from None
    inputs = {key: value for key, value in report.get("inputs", {}).items() if key.endswith("/6_final.odb")}
    if len(inputs) != 1:
        raise Unusable(f"{report_path} names {len(inputs)} routed databases among its inputs, one expected")
    if next(iter(inputs.values())) != file_digest(odb_path):
        raise Unusable(f"{report_path} was made on another database than {odb_path}")
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for group in ("power", "ir"):
        if group not in checks:
            raise Unusable(f"{report_path} has no {group} group")
    return figures, checks


def item_text(checks, group, name):
    for item in checks[group].get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Unusable(f"sign-off group {group} has no item {name}")


def figure(figures, name):
    if name not in figures:
        raise Unusable(f"sign-off report has no figure {name}")
    return float(figures[name])


# Document parts
def main():
    parser = argparse.ArgumentParser(description="Layout figures of doc/integration.rst")
    parser.add_argument("--run", required=True, help="the run the figures come from, as the runs table names it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--results", default="build/flow/results/sky130hd/walvis_rch/eco")
    parser.add_argument("--clock-metrics", default="build/clock_metrics")
    parser.add_argument("--signoff", default="build/signoff/walvis_rch")
    parser.add_argument("--scan", default="build/scan")
    parser.add_argument("--config", default="signoff/walvis_rch.common.toml")
    parser.add_argument("--limits", default="signoff/walvis_rch.limits.toml")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    args = parser.parse_args()

    if not args.run.strip():
        raise Unusable("--run is empty")
    described = subprocess.run(["git", "rev-parse", "--short", "--verify", f"{args.commit}^{{commit}}"],
                               capture_output=True, text=True)
    if described.returncode != 0 or not args.commit.strip():
        raise Unusable(f"'{args.commit}' names no commit of this repository")
    commit = described.stdout.strip()

    odb_path = os.path.join(args.results, "6_final.odb")
    block = read_block(odb_path)
    macros = macro_instances(block)
    if not macros:
        raise Unusable(f"{odb_path} holds no SRAM")
    figures, checks = read_signoff(args.signoff, odb_path)
    try:
        with open(args.config, "rb") as file:
            config = tomllib.load(file)
        with open(args.limits, "rb") as file:
            limits = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unusable(str(error)) from None
    parts = {}

    # Clock metrics, every mode at every corner the script ran
    measured = [corner for corner in CORNERS
                if any(os.path.exists(os.path.join(args.clock_metrics, f"{mode}.{corner[0]}.log")) for mode in MODES)]
    if not measured:
        raise Unusable(f"no clock metrics log in {args.clock_metrics}")
    logs, sinks = {}, {}
    for name, _, _ in measured:
        for mode in MODES:
            logs[mode, name] = read_log(os.path.join(args.clock_metrics, f"{mode}.{name}.log"), mode, name)
            sinks[mode, name] = read_sinks(os.path.join(args.clock_metrics, f"{mode}.{name}.sinks"))
    labels = [label for _, _, label in measured]
    covered = " and ".join(labels) if len(labels) < 3 else ", ".join(labels[:-1]) + " and " + labels[-1]
    missing = [label for _, _, label in CORNERS if label not in labels]

    # Source
    parts["source"] = (
        f"The figures below come from {args.run} (commit ``{commit}``). They were read from its routed database, "
        f"the clock metrics run on its extracted parasitics, sign-off's power and IR analysis of the same database "
        f"and the scan chain trace of its netlist. The clock metrics cover the {covered} "
        f"{'corner' if len(measured) == 1 else 'corners'}"
        + (f", and {' and '.join(missing)} {'was' if len(missing) == 1 else 'were'} not measured by them.\n"
           if missing else ".\n"))

    # Pins
    size, pin_rows, supplies, port_count = pin_figures(block)
    text = (f"The die is {size[0]:.2f} x {size[1]:.2f} um with its origin at the south-west corner, and it has "
            f"{port_count} signal pins. A position is the pin's centre along its edge (x on the south and north "
            f"edges, y on the west and east edges), in um. Positions of a bus are listed from bit 0 up.\n\n")
    text += table(["Port", "Dir", "Bits", "Side", "Layer", "Position (um)", "Positions by bit (um)"], pin_rows,
                  [16, 6, 7, 6, 6, 12, 47])
    supply_rows = [[f"``{name}``", kind, layer, str(count)] for name, (kind, layer, count) in sorted(supplies.items())]
    if len(supply_rows) != 2:
        raise Unusable(f"{odb_path} has {len(supply_rows)} supply ports, VDD and VSS expected")
    text += "\n" + table(["Supply", "Kind", "Layer", "Pin shapes"], supply_rows, [20, 20, 20, 40])
    parts["pins"] = text

    # Port budgets against the mean clock arrival
    delays = {}
    for entry in limits.get("timing", {}).get("port", []):
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        for mode in entry.get("modes", []):
            for name in names:
                for way in ("input_ns", "output_ns"):
                    if way in entry:
                        delays.setdefault((mode, name), {})[way] = entry[way][1]
    groups = {"full": [("afe_*", "clk_hi"), ("fmt_*", "clk_hi"), ("s_axi_*", "aclk"), ("irq", "aclk")],
              "legacy": [("afe_*", "clk_lo"), ("fmt_*", "clk_lo"), ("s_axi_*", "aclk"), ("irq", "aclk")],
              "shift": [("*", "scan_clk")]}
    rows = []
    for mode in MODES:
        for ports, clock in groups[mode]:
            if (mode, ports) not in delays:
                raise Unusable(f"{args.limits} gives no port delay for {ports} in {mode} mode")
            delay = delays[mode, ports]
            means, offsets = [], []
            for name, signoff_corner, label in CORNERS:
                if (mode, name) in sinks:
                    mean = mean_arrival(sinks[mode, name], clock, macros)
                    means.append(ns(mean))
                    if clock == RATE_CLOCK[mode]:
                        low, high = port_offsets(sinks[mode, name], clock, mean)
                        offsets.append(f"{label} {low:+.3f} to {high:+.3f}")
                else:
                    key = f"clock_arrival_{clock}_{mode}_{signoff_corner}_ns"
                    means.append(f"{ns(figure(figures, key))} (sign-off)" if key in figures else "not measured")
            rows.append([mode, f"``{ports}``", clock, f"{delay['input_ns']:.1f}" if "input_ns" in delay else "",
                         f"{delay['output_ns']:.1f}" if "output_ns" in delay else "", *means,
                         ", ".join(offsets) if offsets else "not marked"])
    text = table(["Mode", "Ports", "Clock", "Input delay (ns)", "Output delay (ns)",
                  *[f"Mean arrival at {label} (ns)" for _, _, label in CORNERS], "Port registers from the mean (ns)"],
                 rows, [8, 10, 9, 8, 8, 11, 11, 11, 24])
    parts["budgets"] = text

    # Insertion
    rows = []
    over = []
    for mode in MODES:
        for name, _, label in CORNERS:
            if (mode, name) not in logs:
                rows.append([mode, label] + ["not measured"] * len(CLOCKS))
                continue
            cells = []
            for clock in CLOCKS:
                entry = logs[mode, name]["insertion"][clock]
                reach = "mux flops only" if entry["drives"] == "mux flops" else f"{entry['sinks']} sinks"
                cells.append(f"{ns(entry['late'])} ({reach})")
                if entry["result"] != "pass":
                    over.append(f"{clock} in {mode} mode at {label} ({ns(entry['late'])} ns)")
            rows.append([mode, label] + cells)
    text = table(["Mode", "Corner", *CLOCKS], rows, [10, 8, 20, 20, 21, 21])
    if over:
        text += f"\nThe clock metrics run reports these as over the insertion cap: {', '.join(over)}.\n"
    reasons = [f"{mode} at {dict((n, l) for n, _, l in CORNERS)[corner]}: {reason}"
               for (mode, corner), log in logs.items() for reason in log["reasons"]
               if "insertion" not in reason]
    if reasons:
        text += "\nIt also reports:\n\n" + "".join(f"- {reason}\n" for reason in reasons)
    parts["insertion"] = text

    # Skew and the full-against-legacy balance
    rows = []
    for mode in MODES:
        for name, _, label in measured:
            skew = logs[mode, name]["skew"]
            rows.append([mode, label, skew["clk_rc"]["clock"], ns(skew["clk_rc"]["late"]), ns(skew["clk_rc"]["early"]),
                         skew["aclk"]["clock"], ns(skew["aclk"]["late"]), ns(skew["aclk"]["early"])])
    text = table(["Mode", "Corner", "clk_rc on", "clk_rc late (ns)", "clk_rc early (ns)", "aclk tree on",
                  "aclk late (ns)", "aclk early (ns)"], rows, [10, 8, 12, 14, 14, 12, 15, 15])
    rows = []
    for name, _, label in measured:
        count, (pin, late, early) = balance(sinks["full", name], sinks["legacy", name])
        rows.append([label, str(count), f"{late:+.3f}", f"{early:+.3f}", f"``{pin}``"])
    text += "\n" + table(["Corner", "Port registers", "Late (ns)", "Early (ns)", "Register of the largest difference"],
                         rows, [10, 14, 12, 12, 52])
    parts["skew"] = text

    # Scan
    chains, summary, pulses, simulation = read_scan(args.scan)
    rows = []
    lockups = []
    for index, chain in sorted(chains.items()):
        roots = ", ".join(f"{count} {root}" for root, count in sorted(chain["roots"].items(), reverse=True))
        rows.append([str(index), str(chain["flops"]), roots, str(chain["latches"]), str(chain["buffers"]),
                     chain["last_root"]])
        for path, cell, position, root, following in chain["lockups"]:
            lockups.append([str(index), f"``{path}``", f"``{cell}``", f"after flop {position}",
                            f"{root} to {following}"])
    text = (f"The trace found {int(summary.group(1)):,} scan flops, all of them on a chain, in chains of "
            f"{summary.group(4)} to {summary.group(3)} flops. Flops of an engine's gated clock count as clk_rc. "
            f"In test mode a pulse on ``rst_n`` resets {pulses['rst_n'][0]:,} chain flops and sets "
            f"{pulses['rst_n'][1]}, and a pulse on ``aresetn`` resets {pulses['aresetn'][0]} and sets "
            f"{pulses['aresetn'][1]}.\n\n")
    text += table(["Chain", "Flops", "Flops by root", "Lockup latches", "Buffers", "scan_out launched from"], rows,
                  [8, 10, 30, 14, 12, 26])
    text += "\n" + table(["Chain", "Latch", "Cell", "Place", "Roots"], lockups, [8, 24, 18, 20, 30])
    text += ("\n" + (f"The shift simulation of the same netlist ended with ``{simulation.strip()}``.\n" if simulation
                     else "The shift simulation was not run on this netlist, so only the trace is reported.\n"))
    parts["scan"] = text

    # Power, IR drop and feed points
    total_text = item_text(checks, "power", "total")
    run = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not run:
        raise Unusable(f"sign-off power total not understood: {total_text}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    sram_liberty = {}
    instances = os.path.join(args.signoff, "power", "instances.tsv")
    read_text(instances)
    with open(instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"] in macro_mw:
                sram_liberty.setdefault(row["cell"], []).append(number(row["total_w"], "instances.tsv") * 1e3)
    if sum(len(values) for values in sram_liberty.values()) != len(macros):
        raise Unusable(f"power/instances.tsv lists {sum(len(v) for v in sram_liberty.values())} SRAMs "
                       f"against {len(macros)} in the database")
    power = figure(figures, "power_mw")
    rows = [["total", f"{power:.1f}"]]
    for key, label in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock network"),
                       ("sequential_power_mw", "registers"), ("combinational_power_mw", "logic"),
                       ("macro_power_mw", "SRAMs, Liberty and the IR allowance")):
        rows.append([label, f"{figure(figures, key):.1f}"])
    text = (f"Sign-off ran the power analysis on the testbench run ``{run.group(2)}`` "
            f"({figure(figures, 'workload_ns') / 1e3:.1f} us of simulated time) in {run.group(3)} mode at "
            f"{run.group(4)}. The IR analysis took every instance at that power.\n\n")
    text += table(["Part", "Power (mW)"], rows, [50, 50])
    rows = []
    for cell, values in sorted(sram_liberty.items()):
        rows.append([f"``{cell}``", str(len(values)), span(min(values), max(values)), f"{macro_mw[cell]:.1f}",
                     span(min(values) + macro_mw[cell], max(values) + macro_mw[cell])])
    text += "\n" + table(["SRAM", "Count", "Liberty power (mW)", "Added for IR (mW)", "Each in the totals (mW)"], rows,
                         [36, 8, 18, 18, 20])

    if "ir_drop_pct" not in limits.get("limits", {}):
        raise Unusable(f"{args.limits} gives no ir_drop_pct")
    limit_pct = float(limits["limits"]["ir_drop_pct"])
    # The ground net's log gives 0 V as its supply, so both rails take the VDD figure.
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", read_text(os.path.join(args.signoff, "ir", "VDD.log")), re.M)
    if not supply or number(supply.group(1), "VDD.log") <= 0:
        raise Unusable(f"{args.signoff}/ir/VDD.log gives no supply voltage")
    volts = number(supply.group(1), "VDD.log")
    rows = []
    for net in ("VDD", "VSS"):
        drop_text = item_text(checks, "ir", f"drop/{net}")
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             drop_text)
        if not match:
            raise Unusable(f"sign-off IR item drop/{net} not understood: {drop_text}")
        log = read_text(os.path.join(args.signoff, "ir", f"{net}.log"))
        average = re.search(r"^Average IR drop\s*:\s*(\S+) V$", log, re.M)
        if not average:
            raise Unusable(f"{args.signoff}/ir/{net}.log has no average drop")
        percent, mv = float(match.group(1)), float(match.group(3))
        budget_mv = limit_pct / 100 * volts * 1e3
        rows.append([net, f"{mv:.1f}", f"{percent:.2f}", f"{number(average.group(1), net) * 1e3:.1f}",
                     f"{budget_mv:.1f}", f"{budget_mv - mv:.1f} ({limit_pct - percent:.2f}%)",
                     f"{float(match.group(5)):.2f}, {float(match.group(6)):.2f}"])
    current = power / volts
    text += (f"\nAt {volts:.2f} V the {power:.1f} mW draw {current:.0f} mA through each rail. The static drop is "
             f"measured from ideal supplies at the feed points below to every cell.\n\n")
    text += table(["Rail", "Worst drop (mV)", "Worst drop (%)", "Mean drop (mV)", f"{limit_pct:g}% (mV)",
                   "Left for the chip grid (mV)", "Worst at x, y (um)"], rows, [8, 12, 12, 12, 10, 22, 24])

    sources = config.get("power", {}).get("sources", {})
    note = " ".join(checks["ir"].get("notes", []))
    rows = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise Unusable(f"{args.config} has no feed points for {net}")
        used = re.search(rf"{net} at the (\d+) points of power.sources", note)
        if not used or int(used.group(1)) != len(points):
            raise Unusable(f"sign-off's IR analysis did not use the {len(points)} {net} points of {args.config}")
        for x in sorted({point[1] for point in points}):
            here = [point for point in points if point[1] == x]
            layers = sorted({point[0] for point in here})
            rows.append([net, f"{x:.2f}", ", ".join(layers), str(len(here)),
                         ", ".join(f"{point[2]:.2f}" for point in sorted(here, key=lambda point: point[2]))])
    text += "\n" + table(["Net", "x (um)", "Layer", "Points", "y (um)"], rows, [8, 10, 8, 8, 66])
    parts["power"] = text

    # Output
    body = [f".. Generated by scripts/integration_figures.py from {args.run} (commit {commit}); "
            "remake with make integration-figures, do not edit.", ""]
    for name in PARTS:
        body += [f".. {name} begin", "", parts[name].rstrip(), "", f".. {name} end", ""]
    temporary = args.out + ".new"
    with open(temporary, "w") as file:
        file.write("\n".join(body))
    os.replace(temporary, args.out)
    print(f"integration_figures: wrote {args.out} from {args.run} (commit {commit})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as error:
        print(f"integration_figures: FAIL {error}")
        sys.exit(1)
