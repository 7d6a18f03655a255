"""Long model run of the timing loop under cross-track frequency combining.

All 32 tracks read 10^6 symbols of a tape 0.3% fast, with loop delay N = 15, early decisions at depth 8 and
combining on. Track 5 loses its signal for 300 symbols halfway. The timing error of every symbol is the
interpolation point against the true symbol centre, and its mean over the locked part of each track must
stay within the bound. The bound is half the error of 0.005 to 0.007 sample that the same run leaves with
a loop history holding the track's own frequency (--own-frequency, 6 x 10^4 symbols), and some ten times
the standard error of a mean over 10^6 symbols with a jitter of 0.01 to 0.02 sample that stays correlated
for about 100 symbols.
"""

import argparse
import sys
import time

import numpy as np

from rch_model import TRACKS, Config, ReadChannel
from case_writer import recommended
from tape_signal import readback, record

BOUND = 0.003
SETTLE = 2000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=1_000_000)
    parser.add_argument("--speed", type=float, default=0.003)
    parser.add_argument("--own-frequency", action="store_true",
                        help="keep the track's own nu in the loop history, as before the fix")
    parser.add_argument("--seed", type=int, default=6)
    args = parser.parse_args()

    ratio = 1.25
    samples_per_symbol = ratio / (1.0 + args.speed)
    rng = np.random.default_rng(args.seed)
    engine = recommended(int(ratio * 65536))
    engine.loop_delay = 15
    engine.depth = 8
    engine.search_length = 600
    config = Config(engines=[engine, engine], combine=True, combine_shift=5)

    # Tape signal
    dropout_track = 5
    dropout = (args.symbols // 2, args.symbols // 2 + 300)
    started = time.time()
    blocks = (args.symbols - 200) // 528
    streams = []
    phases = []
    for track in range(TRACKS):
        bits, _ = record(rng, 200, blocks, 64)
        phase = rng.uniform(0.0, samples_per_symbol)
        count = int(len(bits) * samples_per_symbol) // 4 * 4
        dropouts = [(dropout[0], dropout[1], 0.0)] if track == dropout_track else []
        streams.append(readback(bits, samples_per_symbol, count, phase=phase, rng=rng, dropouts=dropouts))
        phases.append(phase)
    length = min(len(stream) for stream in streams)
    samples = np.array([stream[:length] for stream in streams])
    rotations = int(length / samples_per_symbol) - 40
    print(f"signal: {TRACKS} tracks, {length} samples each, {time.time() - started:.0f} s")

    # Model
    started = time.time()
    positions = np.zeros((TRACKS, rotations), dtype=np.int64)
    channel = ReadChannel(config, samples, positions=positions, history_own_frequency=args.own_frequency)
    channel.run(rotations)
    print(f"model: {rotations} rotations, {time.time() - started:.0f} s")

    # Timing error per track
    failed = False
    print("track  symbols   mean error   rms error  lost  slips")
    for track in range(TRACKS):
        count = int(channel.symbols[track])
        point = positions[track, :count] / 32.0
        symbol = np.rint((point + phases[track]) / samples_per_symbol)
        error = point - (symbol * samples_per_symbol - phases[track])
        keep = np.zeros(count, dtype=bool)
        keep[SETTLE:] = True
        if track == dropout_track:
            begin = np.searchsorted(symbol, dropout[0])
            end = np.searchsorted(symbol, dropout[1] + SETTLE)
            keep[begin:end] = False
        offset = (symbol - np.arange(count))[keep]
        slips = int(np.count_nonzero(np.diff(offset)))
        mean = float(error[keep].mean())
        rms = float(np.sqrt((error[keep] ** 2).mean()))
        bad = abs(mean) > BOUND or (slips > 0 and track != dropout_track)
        failed |= bad
        print(f"{track:5d} {count:8d} {mean:+12.5f} {rms:11.5f} {int(channel.lost_count[track]):5d} {slips:6d}"
              f"{'  FAIL' if bad else ''}")
    if int(channel.lost_count[dropout_track]) == 0:
        print(f"track {dropout_track} did not lose sync in its dropout")
        failed = True
    print(f"{'FAIL' if failed else 'PASS'}: mean timing error within {BOUND} sample on every track "
          f"(N = 15, speed {args.speed:+.3%}, combining on)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
