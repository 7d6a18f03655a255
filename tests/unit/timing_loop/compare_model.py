"""Recomputes every slot of the timing loop testbench with the reference model's arithmetic and compares."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from rch_model import saturate, shift_round, wrap  # noqa: E402

MINIMUM_SLOTS = 5000


def slot_result(fields):
    """Step and new integrator of one slot, written as the model's step_rotation writes them for one track."""
    (z, *masked), rest = fields[1:11], fields[11:]
    early, depth_field, acquiring, combine, global_freq, nu, phi, phi_old, running_sum, ka, kb, step_nominal = rest
    history = np.array(masked, dtype=np.int64)
    depth_limited = min(depth_field, 8)

    # Decisions
    decision = 1 if z > 31 else (-1 if z < -31 else 0)
    h0 = int(history[0])
    h0_decision = 1 if h0 > 31 else (-1 if h0 < -31 else 0)
    slicer_mode = bool(acquiring) or depth_limited == 0
    depth = max(depth_limited, 1)
    a_m = (early >> (depth - 1)) & 1
    a_m1 = (early >> depth) & 1
    a_m2 = (early >> (depth + 1)) & 1
    a_m3 = (early >> (depth + 2)) & 1
    z_m = z if slicer_mode else int(history[depth - 1])
    z_m1 = h0 if slicer_mode else int(history[depth])
    if acquiring:
        decision = 1 if z >= 0 else -1
        h0_decision = 1 if h0 >= 0 else -1
    sign_m = decision if slicer_mode else a_m - a_m2
    sign_m1 = h0_decision if slicer_mode else a_m1 - a_m3
    error = 64 * (z_m * sign_m1 - z_m1 * sign_m)

    # Compensation and PI filter
    correction = int(shift_round(wrap(phi_old - phi + running_sum, 16), 4))
    compensated = int(saturate(error + correction, 20))
    proportional = int(shift_round(compensated, ka))
    nu_next = int(saturate(nu + int(shift_round(compensated, kb)), 16))
    frequency = nu if (acquiring or not combine) else global_freq
    phase_step = wrap(frequency + proportional, 20)
    step = min(max(step_nominal + phase_step, 0), (1 << 19) - 1)
    return step, nu_next


def main(trace_path):
    slots = 0
    mismatches = 0
    for line in Path(trace_path).read_text().splitlines():
        fields = [int(word) for word in line.split()]
        step, nu_next = slot_result(fields[:-2])
        slots += 1
        if (step, nu_next) != (fields[-2], fields[-1]):
            mismatches += 1
            if mismatches <= 10:
                print(f"slot {slots} track {fields[0]}: model step {step} nu {nu_next}, "
                      f"design step {fields[-2]} nu {fields[-1]}")
    print(f"timing_loop model comparison: {slots} slots, {mismatches} mismatches")
    if mismatches or slots < MINIMUM_SLOTS:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
