"""PR4 readback of a tape track and the AFE beat schedule that carries it."""

import numpy as np

WINDOW_SYMBOLS = 16
PREAMBLE = (1, 1, 0, 0)


def mark_bits(mark):
    return [(mark >> (15 - i)) & 1 for i in range(16)]


def byte_bits(values):
    return [(value >> (7 - i)) & 1 for value in values for i in range(8)]


def hamming16(a, b):
    return bin((a ^ b) & 0xFFFF).count("1")


def false_mark(bits, start, end, mark, tolerance):
    """True if a 16-bit window ending at an index in [start, end) is within tolerance of the mark."""
    first = max(start, 15)
    if end <= first:
        return False
    bits = np.asarray(bits, dtype=np.int64)
    windows = np.zeros(end - first, dtype=np.int64)
    for offset in range(16):
        windows = windows << 1 | bits[first - 15 + offset:end - 15 + offset]
    difference = windows ^ mark
    count = np.zeros_like(difference)
    for bit in range(16):
        count += difference >> bit & 1
    return bool((count <= tolerance).any())


def record(rng, preamble, blocks, block_bytes, mark=0xF35A, tolerance=1, tail=48):
    """Bits of one track: preamble, then mark and data per block, then random tail bits.

    The data of a block (and the tail) are drawn again until no window after the mark, up to the next mark,
    would pass the sync search. A track that searches again after a loss of sync then starts its block at the
    right bit, as the run-length code of a tape format ensures.
    """
    bits = [PREAMBLE[i % 4] for i in range(preamble)]
    if false_mark(bits + mark_bits(mark), 15, len(bits) + 15, mark, tolerance):
        raise ValueError("preamble pattern passes the sync search")
    data = []
    for block in range(blocks):
        bits = bits + mark_bits(mark)
        last = block == blocks - 1
        while True:
            payload = [int(v) for v in rng.integers(0, 256, block_bytes)]
            following = [int(v) for v in rng.integers(0, 2, tail)] if last else mark_bits(mark)
            candidate = bits + byte_bits(payload) + following
            if not false_mark(candidate, len(bits), len(candidate) - (0 if last else 1), mark, tolerance):
                break
        bits = bits + byte_bits(payload)
        data.append(payload)
    bits = bits + following
    return np.array(bits, dtype=np.int64), data


def readback(bits, samples_per_symbol, count, phase=0.0, amplitude=24.0, noise=3.0, rng=None,
             dropouts=(), chunk=1 << 16):
    """ADC samples of the PR4 readback.

    Sample n is taken at (n + phase) / samples_per_symbol symbol periods. The pulse is a Hann-windowed sinc
    over +-16 symbols. Before the record the preamble pattern continues, so the signal starts clean. A dropout
    (first symbol, last symbol, residual amplitude) scales the signal between those symbols.
    """
    pad = WINDOW_SYMBOLS + 2
    lead = np.array([PREAMBLE[i % 4] for i in range(-4 * pad, 0)], dtype=np.int64)
    extended = np.concatenate([lead, bits, np.zeros(pad, dtype=np.int64)])
    levels = 2 * extended - 1
    target = np.zeros_like(levels)
    target[2:] = levels[2:] - levels[:-2]
    origin = len(lead)

    out = np.empty(count, dtype=np.int64)
    offsets = np.arange(-WINDOW_SYMBOLS, WINDOW_SYMBOLS + 1)
    for first in range(0, count, chunk):
        n = np.arange(first, min(first + chunk, count))
        t = (n + phase) / samples_per_symbol
        k0 = np.floor(t).astype(np.int64)
        k = k0[:, None] + offsets[None, :]
        d = t[:, None] - k
        pulse = np.sinc(d) * np.where(np.abs(d) < WINDOW_SYMBOLS, 0.5 + 0.5 * np.cos(np.pi * d / WINDOW_SYMBOLS), 0)
        index = np.clip(k + origin, 0, len(target) - 1)
        signal = (target[index] * pulse).sum(axis=1)
        envelope = np.ones_like(t)
        for begin, end, residual in dropouts:
            envelope = np.where((t >= begin) & (t < end), residual, envelope)
        value = amplitude * envelope * signal
        if noise > 0:
            value = value + rng.normal(0.0, noise, len(n))
        out[n - n[0] + first] = np.clip(np.rint(value), -128, 127)
    return out


def symbol_position(symbol, samples_per_symbol, phase):
    """Sample position of the centre of a symbol."""
    return symbol * samples_per_symbol - phase


def pack_beats(samples):
    """Four 8-bit samples per beat, the oldest in bits 7:0."""
    beats = samples[: len(samples) // 4 * 4].reshape(-1, 4) & 0xFF
    return beats[:, 0] | beats[:, 1] << 8 | beats[:, 2] << 16 | beats[:, 3] << 24


def schedule(ideal_times):
    """Beat cycles on the AFE bus (one beat a cycle) from per-track ideal times, earliest first."""
    entries = []
    for track, times in enumerate(ideal_times):
        for beat, time in enumerate(times):
            entries.append((float(time), track, beat))
    entries.sort()
    cycles = [np.zeros(len(times), dtype=np.int64) for times in ideal_times]
    order = []
    cycle = -1
    for time, track, beat in entries:
        cycle = max(int(np.ceil(time)), cycle + 1)
        cycles[track][beat] = cycle
        order.append((cycle, track, beat))
    return cycles, order
