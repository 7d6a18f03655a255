#!/usr/bin/env python3
"""Runs the rate-switch simulation of walvis_rch on Icarus and judges its figures."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT = os.path.join(ROOT, "build", "b", "rate_switch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--switches", type=int, default=200, help="switches each way")
    parser.add_argument("--resets", type=int, default=20, help="rst_n pulses at each rate")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-phase-ns", type=float, default=6.0)
    parser.add_argument("--max-switch-ns", type=float, default=8 * 18.0, help="8 clk_lo cycles")
    args = parser.parse_args()

    os.makedirs(OUT, exist_ok=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    rtl = sorted(os.path.join("rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
    models = sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models")))
    image = os.path.join(OUT, "rate_switch.vvp")
    build = subprocess.run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-o", image, "-s", "rate_switch_tb",
         os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v"), *models, *rtl,
         "tests/rate_switch/rate_switch_tb.sv"],
        cwd=ROOT, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("rate switch: build failed\nFAIL")
        return 1

    try:
        run = subprocess.run(["vvp", "-n", image, f"+switches={args.switches}", f"+resets={args.resets}",
                              f"+seed={args.seed}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("rate switch: simulation timed out\nFAIL")
        return 1
    with open(os.path.join(OUT, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", run.stdout, re.MULTILINE))
    for line in run.stdout.splitlines():
        if not line.startswith("FIGURE") and "$finish" not in line:
            print(line)

    checks = [
        ("switches_to_legacy", lambda v: int(v) == args.switches, f"= {args.switches}"),
        ("switches_to_full", lambda v: int(v) == args.switches, f"= {args.switches}"),
        ("min_high_ns", lambda v: float(v) >= args.min_phase_ns, f">= {args.min_phase_ns}"),
        ("min_low_ns", lambda v: float(v) >= args.min_phase_ns, f">= {args.min_phase_ns}"),
        ("max_switch_to_legacy_ns", lambda v: float(v) <= args.max_switch_ns, f"<= {args.max_switch_ns}"),
        ("max_switch_to_full_ns", lambda v: float(v) <= args.max_switch_ns, f"<= {args.max_switch_ns}"),
        ("foreign_edges", lambda v: int(v) == 0, "= 0"),
        ("missed_edges", lambda v: int(v) == 0, "= 0"),
        ("unknown_edges", lambda v: int(v) == 0, "= 0"),
        ("restarts_legacy", lambda v: int(v) == args.resets, f"= {args.resets}"),
        ("restarts_full", lambda v: int(v) == args.resets, f"= {args.resets}"),
        ("edges_in_reset", lambda v: int(v) == 0, "= 0"),
        ("wrong_restarts", lambda v: int(v) == 0, "= 0"),
    ]
    passed = run.returncode == 0
    print(f"{'figure':28} {'value':>12}  limit")
    for name, judge, limit in checks:
        value = figures.get(name)
        good = value is not None and judge(value)
        passed = passed and good
        print(f"{name:28} {value if value is not None else 'missing':>12}  {limit:10} {'ok' if good else 'MISS'}")
    print(f"{'clk_rc_rising_edges':28} {figures.get('clk_rc_rising_edges', 'missing'):>12}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
