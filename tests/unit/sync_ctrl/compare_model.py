"""Replays the slot trace of the sync control testbench on the reference model and compares every slot."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from rch_model import ACQUIRE, DATA, SEARCH, TRACKS, Config, EngineConfig, ReadChannel  # noqa: E402

MINIMUM_SLOTS = 3000


def start_track(channel, track):
    """Track enable as the RTL does it: the model itself only enables tracks at construction."""
    channel.state[track] = ACQUIRE
    channel.preamble_mode[track] = True
    for name in ("counter", "shift", "bit_count", "byte", "block_count", "weak_run"):
        getattr(channel, name)[track] = 0


def main(log_path):
    settings = EngineConfig(sync_mark=0xF35A, sync_tolerance=1, acq_length=20, search_length=64, block_words=2,
                            dropout_length=10)
    config = Config(engines=[settings, settings], track_enable=0)
    channel = ReadChannel(config, np.zeros((TRACKS, 16), dtype=np.int64))

    slots = 0
    mismatches = 0
    for line in Path(log_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue

        if words[0] == "enable":
            mask = int(words[1])
            for track in range(16):
                if mask >> track & 1:
                    start_track(channel, track)
            continue

        if words[0] == "dropout":
            channel.dropout_length[:] = int(words[1])
            continue

        if words[0] != "slot":
            continue

        track, bit, weak = (int(value) for value in words[1:4])
        rtl = dict(zip(words[4::2], (int(value) for value in words[5::2])))
        rtl["data"] = int(words[-1])

        valid = np.zeros(TRACKS, dtype=bool)
        valid[track] = True
        bits = np.zeros(TRACKS, dtype=np.int64)
        bits[track] = bit
        weak_flags = np.zeros(TRACKS, dtype=bool)
        weak_flags[track] = bool(weak)
        state_before = int(channel.state[track])
        bytes_before = len(channel.bytes_out[track])

        channel.sync_control(valid, bits, weak_flags)
        slots += 1

        state = int(channel.state[track])
        if state == DATA:
            count = 8 * int(channel.block_count[track]) + int(channel.bit_count[track])
        else:
            count = int(channel.counter[track])
        model = {
            "state": state,
            "acquire": int(state == ACQUIRE and channel.preamble_mode[track]),
            "restart": int(state_before in (SEARCH, DATA) and state == ACQUIRE),
            "count": count,
            "shift": int(channel.shift[track]) & 0x7FFF,
            "weak": int(channel.weak_run[track]),
            "lost": int(channel.lost_count[track]),
        }
        problems = [f"{name} {rtl[name]} model {value}" for name, value in model.items() if rtl[name] != value]

        # A losing slot never completes a byte, so a longer list means this slot's byte.
        model_byte = channel.bytes_out[track][-1] if len(channel.bytes_out[track]) > bytes_before else None
        if rtl["write"] and model_byte != rtl["data"]:
            problems.append(f"byte {rtl['data']:#04x} model {model_byte}")
        if model_byte is not None and not rtl["write"] and not rtl["drop"]:
            problems.append(f"byte {model_byte:#04x} missing without a dropped word")

        if problems:
            mismatches += 1
            if mismatches <= 20:
                print(f"slot {slots} track {track}: " + ", ".join(problems))

    print(f"model comparison: {slots} slots, {mismatches} mismatches")
    if slots < MINIMUM_SLOTS:
        print(f"FAIL: fewer than {MINIMUM_SLOTS} slots in the trace")
        return 1
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
