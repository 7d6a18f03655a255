#!/usr/bin/env python3
"""Rate-switch simulation of the routed walvis_rch clock path at ss and ff."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join("tests", "rate_switch_gate")
SPEF_NAMES = {"ss": "ss_100C_1v60.spef", "ff": "ff_n40C_1v95.spef"}
NEVER_PS = 1_000_000_000
CLK_LO_PS = 18000
MAX_SWITCH_CYCLES = 8


class Failed(Exception):
    pass


def step(command, log, timeout, **options):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise Failed(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failed(f"{command[0]} is not installed")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise Failed(f"{os.path.basename(command[0])} ended with status {result.returncode}, see {log}: "
                     + " / ".join(tail))
    return result.stdout + result.stderr


def netlist_instances(path):
    names = set()
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", handle.read(), re.M):
            if match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    return names


def write_diodes(spef, instances, path):
    """Antenna diodes that the extraction connects and the netlist leaves out, as OpenSTA commands."""
    names = {}
    net = None
    diodes = []
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*I ") and net is not None:
                reference, pin = line.split()[1].rsplit(":", 1)
                instance = re.sub(r"\\(.)", r"\1", names.get(reference, reference))
                if instance not in instances:
                    if pin != "DIODE":
                        raise Failed(f"{spef} connects {instance}/{pin}, which the netlist does not hold")
                    diodes.append((instance, names.get(net, net)))
            elif net is None and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not names:
        raise Failed(f"{spef} has no name map")
    lines = []
    made = set()
    for instance, net in diodes:
        if instance not in made:
            lines.append(f"make_instance {{{instance}}} sky130_fd_sc_hd__diode_2")
            made.add(instance)
        lines.append(f"set net [get_nets -quiet {{{net.replace('/', chr(92) + '/')}}}]")
        lines.append(f'if {{[llength $net] != 1}} {{ error "no net {net} for {instance}" }}')
        lines.append(f"connect_pin $net {{{instance}/DIODE}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(made)


def unannotated(report):
    """Driver pins that the extraction leaves without parasitics, in full or in part."""
    with open(report) as handle:
        text = handle.read()
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
    if len(counts) != 2:
        raise Failed(f"{report} is not a parasitic annotation report")
    drivers = set()
    for line in text.splitlines():
        if line.startswith(" ") and not line.startswith("  "):
            drivers.add(line.strip().replace("\\", ""))
    return drivers, {kind: int(number) for number, kind in counts}


def break_flop(path_dir, flop):
    """Bad copy of the path, in which the named mux flop gets its clock through an inverter.

    The wire delay into its clock pin is dropped from the SDF, because the pin's net is no longer the same.
    """
    netlist = os.path.join(path_dir, "path.v")
    with open(netlist) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines):
        match = re.search(r"^\s*\w+ (\w+) \(.*\.(CLK|CLK_N)\(([^)]*)\)", line)
        if line.endswith(f"// {flop}") and match:
            lines[number] = line[:match.start(3)] + "broken_clock" + line[match.end(3):]
            lines.insert(number, f"    wire broken_clock = ~{match.group(3)};")
            break
    else:
        raise Failed(f"no flop {flop} in {netlist}")
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines))
    wire = f" {match.group(1)}/{match.group(2)} "
    for name in os.listdir(path_dir):
        if name.endswith(".sdf"):
            with open(os.path.join(path_dir, name)) as handle:
                kept = [line for line in handle if not ("INTERCONNECT" in line and wire in line)]
            with open(os.path.join(path_dir, name), "w") as handle:
                handle.writelines(kept)


def judge(corner, lines, switches, count):
    failures = []
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", lines, re.M))
    points = [line.split("|") for line in re.findall(r"^POINT (.*)$", lines, re.M)]
    if len(points) != count or len(figures) != 3 or any(len(point) != 20 for point in points):
        raise Failed(f"{corner}: the simulation printed {len(points)} of {count} points and {len(figures)} of 3 "
                     "figures, or lines that cannot be read")
    for name in ("switches_to_legacy", "switches_to_full"):
        if int(figures[name]) != switches:
            failures.append(f"{corner}: {figures[name]} {name.replace('_', ' ')}, not {switches}")
    rows = []
    for name, pin, rate, high, low, steady, around, to_legacy, to_full, done_legacy, done_full, late, foreign, missed, \
            unknown, edges, fast_high, fast_low, slow_high, slow_low in points:
        rate = rate == "1"
        high, low, around = int(high), int(low), int(around)
        fast_high, fast_low, slow_high, slow_low = int(fast_high), int(fast_low), int(slow_high), int(slow_low)
        longest = max(int(to_legacy), int(to_full))
        # Steady phases of the faster clock (clk_hi, or aclk at an aclk point) and of clk_lo
        unseen = [what for what, value in (("high", fast_high), ("low", fast_low)) +
                  ((("clk_lo high", slow_high), ("clk_lo low", slow_low)) if rate else ()) if value >= NEVER_PS]
        if unseen:
            raise Failed(f"{corner}: {name} saw no {' and no '.join(unseen)} phase in steady running")
        fastest = min(fast_high, fast_low)
        rows.append({"point": name, "pin": pin, "high_ps": high, "low_ps": low, "steady_high_ps": fast_high,
                     "steady_low_ps": fast_low, "dcd_ps": (fast_high - fast_low) / 2,
                     "legacy_high_ps": slow_high if rate else None, "legacy_low_ps": slow_low if rate else None,
                     "switch_ps": around if rate else None, "longest_switch_ps": longest if rate else None})
        if rate:
            if around < fastest:
                failures.append(f"{corner}: {name} has a phase of {around / 1000:.3f} ns around a switch, shorter "
                                f"than clk_hi's shortest in steady running ({fastest / 1000:.3f} ns)")
            if longest > MAX_SWITCH_CYCLES * CLK_LO_PS:
                failures.append(f"{corner}: {name} takes {longest / 1000:.3f} ns "
                                f"({longest / CLK_LO_PS:.2f} clk_lo cycles) for a switch")
            if int(done_legacy) != switches or int(done_full) != switches or int(late):
                failures.append(f"{corner}: {name} finished {done_legacy} and {done_full} switches of {switches} "
                                f"each way, {late} late")
        elif abs(int(edges) - int(figures["aclk_edges"])) > 1:
            failures.append(f"{corner}: {name} saw {edges} edges of {figures['aclk_edges']} on aclk")
        for count, what in ((foreign, "edges from no source or the wrong one"), (missed, "missed edges"),
                            (unknown, "unknown values")):
            if int(count):
                failures.append(f"{corner}: {name} has {count} {what}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final layout")
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's SPEF files")
    parser.add_argument("--out", default="build/rate_switch_gate")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=sorted(SPEF_NAMES))
    parser.add_argument("--switches", type=int, default=200, help="switches each way")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-flop", help="bad input: invert this mux flop's clock in a copy of the path")
    args = parser.parse_args()

    start = time.time()
    out = os.path.join(ROOT, args.out)
    try:
        rows, failures, seconds = run(args, out)
    except Failed as error:
        print(f"rate switch gate: {error}")
        print(f"rate switch gate: {time.time() - start:.0f} s")
        print("RATE SWITCH GATE FAIL")
        return 1

    ns = lambda value: f"{value / 1000:7.3f}" if value is not None else f"{'-':>7}"
    print(f"{'corner':6} {'point':18} {'high':>7} {'low':>7} {'hi_high':>7} {'hi_low':>7} {'dcd':>7} "
          f"{'lo_high':>7} {'lo_low':>7} {'switch':>7} {'longest':>8} {'clk_lo':>6}")
    for corner, corner_rows in rows:
        for row in corner_rows:
            longest = row["longest_switch_ps"]
            print(f"{corner:6} {row['point']:18} {ns(row['high_ps'])} {ns(row['low_ps'])} {ns(row['steady_high_ps'])} "
                  f"{ns(row['steady_low_ps'])} {ns(row['dcd_ps'])} {ns(row['legacy_high_ps'])} "
                  f"{ns(row['legacy_low_ps'])} {ns(row['switch_ps'])} "
                  + (f"{longest / 1000:8.3f} {longest / CLK_LO_PS:6.2f}" if longest is not None
                     else f"{'-':>8} {'-':>6}"))
    print("high, low: shortest phases of the pin over the run; hi_high, hi_low: shortest in steady running with")
    print("clk_hi selected (aclk at an aclk point); dcd: duty-cycle distortion, (hi_high - hi_low) / 2; lo_high, lo_low:")
    print("the same with clk_lo selected; switch: shortest phase around switches; longest: longest switch, from")
    print("rate_legacy to the first edge of the new clock at the point")
    print("limits: no phase around a switch shorter than clk_hi's shortest in steady running at the point, switches")
    print("of at most 8 clk_lo cycles (144.000 ns); times in ns")
    with open(os.path.join(out, "figures.json"), "w") as handle:
        json.dump({corner: corner_rows for corner, corner_rows in rows}, handle, indent=1)
    for label, elapsed in seconds:
        print(f"rate switch gate: {label} {elapsed:.0f} s")
    print(f"rate switch gate: {time.time() - start:.0f} s in all")
    for failure in failures:
        print(f"rate switch gate: FAIL {failure}")
    print("RATE SWITCH GATE FAIL" if failures else "RATE SWITCH GATE PASS")
    return 1 if failures else 0


def run(args, out):
    seconds = []
    netlist = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        raise Failed(f"no netlist at {netlist}")
    spefs = {corner: os.path.join(os.path.abspath(args.parasitics), SPEF_NAMES[corner]) for corner in args.corners}
    for spef in spefs.values():
        if not os.path.isfile(spef):
            raise Failed(f"no SPEF at {spef}")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    if not os.path.isdir(kit):
        raise Failed("PDK_ROOT does not hold sky130_fd_sc_hd")
    for tool in ("sta", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failed(f"{tool} is not installed")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # SRAM views
    clock = time.time()
    step(["sh", "flow/views.sh", os.path.join(out, "views")], os.path.join(out, "views.log"), 300)

    # SDF of each corner
    instances = netlist_instances(netlist)
    sdfs = {}
    for corner in args.corners:
        diodes = os.path.join(out, f"diodes_{corner}.tcl")
        count = write_diodes(spefs[corner], instances, diodes)
        sdfs[corner] = os.path.join(out, f"{corner}.sdf")
        environment = dict(os.environ, NETLIST=netlist, DIODES=diodes, SPEF=spefs[corner], CORNER=corner,
                           VIEWS=os.path.join(out, "views"), SDF=sdfs[corner],
                           ANNOTATION=os.path.join(out, f"annotation_{corner}.txt"))
        log = os.path.join(out, f"sdf_{corner}.log")
        text = step(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", f"{HERE}/write_sdf.tcl"], log, 1800,
                    env=environment)
        if "write_sdf: done" not in text:
            raise Failed(f"{corner}: no SDF written, see {log}")
        names = re.findall(r"^Warning \d+: .* (?:net|instance) \S+ not found", text, re.M)
        if names:
            raise Failed(f"{corner}: {len(names)} names of the SPEF are not in the netlist, see {log}")
        print(f"rate switch gate: {corner} SDF written with {count} antenna diodes put back")
    seconds.append(("SDF", time.time() - clock))

    # Path
    clock = time.time()
    views = sorted(os.path.join(out, "views", name) for name in os.listdir(os.path.join(out, "views"))
                   if name.endswith(".lib"))
    path_dir = os.path.join(out, "path")
    text = step([sys.executable, f"{HERE}/extract_path.py", netlist, "--liberty",
                 os.path.join(kit, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"), *views,
                 "--sdf", *[f"{corner}={sdfs[corner]}" for corner in args.corners], "--out", path_dir],
                os.path.join(out, "extract.log"), 600)
    print(text.strip())
    with open(os.path.join(path_dir, "path.json")) as handle:
        summary = json.load(handle)
    for corner in args.corners:
        drivers, counts = unannotated(os.path.join(out, f"annotation_{corner}.txt"))
        bad = sorted(set(summary["drivers"]) & drivers)
        if bad:
            raise Failed(f"{corner}: the extraction leaves {len(bad)} nets of the path without parasitics, "
                         f"among them the one driven by {bad[0]}")
    if args.break_flop:
        break_flop(path_dir, args.break_flop)
        print(f"rate switch gate: bad input, {args.break_flop} clocked through an inverter")
    seconds.append(("path", time.time() - clock))

    # Simulation
    rows = []
    failures = []
    for corner in args.corners:
        clock = time.time()
        work = os.path.join(out, corner)
        os.makedirs(work)
        shutil.copy(os.path.join(path_dir, f"points_{corner}.svh"), os.path.join(work, "points.svh"))
        image = os.path.join(work, "rate_switch_gate.vvp")
        step(["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-DPOINTS={len(summary['points'])}",
              f"-DHELD={max(len(summary['held']), 1)}", "-I", work, "-o", image, "-s", "rate_switch_gate_tb",
              os.path.join(kit, "verilog", "primitives.v"), os.path.join(kit, "verilog", "sky130_fd_sc_hd.v"),
              os.path.join(path_dir, "path.v"), f"{HERE}/rate_switch_gate_tb.sv"],
             os.path.join(work, "build.log"), 600)
        text = step(["vvp", "-n", image, f"+sdf={os.path.join(path_dir, f'path_{corner}.sdf')}",
                     f"+switches={args.switches}", f"+seed={args.seed}"], os.path.join(work, "run.log"), 1800)
        sdf_messages = re.findall(r"^(?:SDF ERROR|SDF WARNING|Error|ERROR).*$", text, re.M)
        if sdf_messages:
            raise Failed(f"{corner}: Icarus did not take the SDF whole ({sdf_messages[0]}), see {work}/run.log")
        for line in text.splitlines():
            if not line.startswith(("FIGURE", "POINT")) and "$finish" not in line:
                print(f"{corner}: {line}")
        corner_rows, corner_failures = judge(corner, text, args.switches, len(summary["points"]))
        rows.append((corner, corner_rows))
        failures += corner_failures
        seconds.append((f"{corner} simulation", time.time() - clock))
    return rows, failures, seconds


if __name__ == "__main__":
    sys.exit(main())
