"""Bit-exact reference model of the walvis-rch read channel.

The model runs all 32 tracks side by side, one rotation of 16 slots at a time, with numpy arrays indexed by track.
Every per-track register of the engine is an array here, and every arithmetic step uses the widths, shifts and
rounding of the RTL. Whether a slot is full or empty depends on the beat schedule, but the sequence of full slots
of a track, and with it every value the track computes, does not, unless the frequency combiner or a sample
overflow makes the track depend on other tracks or on time.
"""

from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

TRACKS = 32
ENGINE_TRACKS = 16
HISTORY_DEPTH = 10
LOOP_ENTRIES = 16
BUFFER_WORDS = 32

OFF, ACQUIRE, SEARCH, DATA = 0, 1, 2, 3


# Fixed-point helpers

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.minimum(np.maximum(value, -limit), limit - 1)


def shift_round(value, shift):
    """Arithmetic right shift that rounds half up."""
    shift = np.asarray(shift)
    bias = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (value + bias) >> shift


def round_half_away(value):
    if value >= 0:
        return int(value + Fraction(1, 2))
    return -int(-value + Fraction(1, 2))


def interpolator_table():
    """Q1.7 cubic Lagrange coefficients h0..h3 for the 32 phases."""
    table = np.zeros((32, 4), dtype=np.int64)
    cube = 32 ** 3
    for m in range(32):
        h = (
            Fraction(-m * (m - 32) * (m - 64), 6 * cube),
            Fraction((m + 32) * (m - 32) * (m - 64), 2 * cube),
            Fraction(-(m + 32) * m * (m - 64), 2 * cube),
            Fraction((m + 32) * m * (m - 32), 6 * cube),
        )
        table[m] = [round_half_away(128 * value) for value in h]
    return table


INTERP = interpolator_table()


# Register contents

@dataclass
class EngineConfig:
    step: int = 0x14000
    ka: int = 3
    kb: int = 9
    ka_acq: int = 2
    kb_acq: int = 7
    loop_delay: int = 4
    depth: int = 0
    kg: int = 8
    gain_initial: int = 0x100
    predictor: int = 0
    sync_mark: int = 0xF35A
    sync_tolerance: int = 1
    acq_length: int = 128
    search_length: int = 256
    block_words: int = 16
    weak_level: int = 2
    dropout_length: int = 64

    def loop_word(self):
        return (self.ka | self.kb << 4 | self.ka_acq << 8 | self.kb_acq << 12
                | self.loop_delay << 16 | self.depth << 20)

    def gain_word(self):
        return self.kg | self.gain_initial << 16

    def sync_word(self):
        return self.sync_mark | self.sync_tolerance << 16

    def acq_word(self):
        return self.acq_length | self.search_length << 16

    def block_word(self):
        return self.block_words | self.weak_level << 12 | self.dropout_length << 16

    def registers(self, base):
        return [
            (base + 0x00, self.step),
            (base + 0x04, self.loop_word()),
            (base + 0x08, self.gain_word()),
            (base + 0x0C, self.predictor & 0xFF),
            (base + 0x10, self.sync_word()),
            (base + 0x14, self.acq_word()),
            (base + 0x18, self.block_word()),
        ]


@dataclass
class Config:
    engines: list = field(default_factory=lambda: [EngineConfig(), EngineConfig()])
    eq_taps: int = 6
    equalizer: np.ndarray = None
    weights: np.ndarray = None
    combine: bool = False
    combine_shift: int = 5
    track_enable: int = 0xFFFFFFFF
    irq_enable: int = 0

    def __post_init__(self):
        if self.equalizer is None:
            self.equalizer = np.zeros((TRACKS, self.eq_taps), dtype=np.int64)
            self.equalizer[:, 0] = 256
        if self.weights is None:
            self.weights = np.ones(TRACKS, dtype=np.int64)

    def register_writes(self):
        """Register writes after reset, tracks enabled last."""
        writes = []
        for engine, settings in enumerate(self.engines):
            writes += settings.registers(0x100 + 0x80 * engine)
        for track in range(TRACKS):
            base = 0x400 + 0x20 * track
            taps = [int(tap) & 0x3FF for tap in self.equalizer[track]] + [0] * (8 - self.eq_taps)
            writes.append((base + 0x00, taps[0] | taps[1] << 10 | taps[2] << 20))
            writes.append((base + 0x04, taps[3] | taps[4] << 10 | taps[5] << 20))
            if self.eq_taps > 6:
                writes.append((base + 0x08, taps[6] | taps[7] << 10))
            if self.weights[track] != 1:
                writes.append((base + 0x0C, int(self.weights[track]) & 0xF))
        if self.combine:
            writes.append((0x014, 1 | self.combine_shift << 4))
        if self.irq_enable:
            writes.append((0x00C, self.irq_enable))
        writes.append((0x010, self.track_enable))
        return writes

    def per_track(self, name):
        values = [getattr(self.engines[track // ENGINE_TRACKS], name) for track in range(TRACKS)]
        return np.array(values, dtype=np.int64)


# Viterbi trellis

def trellis():
    """Predecessor states and PR4 branch labels u, v for every (next state, a_{k-3})."""
    previous = np.zeros((8, 2), dtype=np.int64)
    u = np.zeros((8, 2), dtype=np.int64)
    v = np.zeros((8, 2), dtype=np.int64)
    for state in range(8):
        a_k = state >> 2 & 1
        a_k1 = state >> 1 & 1
        a_k2 = state & 1
        for a_k3 in range(2):
            previous[state, a_k3] = a_k1 << 2 | a_k2 << 1 | a_k3
            u[state, a_k3] = a_k - a_k2
            v[state, a_k3] = a_k1 - a_k3
    return previous, u, v


PREVIOUS, BRANCH_U, BRANCH_V = trellis()
TRACK_INDEX = np.arange(TRACKS)


def modulo_less(a, b):
    """a < b for 12-bit path metrics compared modulo 2^12."""
    return ((a - b) & 0xFFF) >= 0x800


def best_state(metric):
    """Tree search for the smallest metric, the lower index winning ties."""
    index = np.broadcast_to(np.arange(8), metric.shape).copy()
    value = metric.copy()
    while value.shape[1] > 1:
        left_value, right_value = value[:, 0::2], value[:, 1::2]
        left_index, right_index = index[:, 0::2], index[:, 1::2]
        right_wins = modulo_less(right_value, left_value)
        value = np.where(right_wins, right_value, left_value)
        index = np.where(right_wins, right_index, left_index)
    return index[:, 0]


def popcount16(value):
    value = value - ((value >> 1) & 0x5555)
    value = (value & 0x3333) + ((value >> 2) & 0x3333)
    value = (value + (value >> 4)) & 0x0F0F
    return (value + (value >> 8)) & 0x1F


# Channel

class ReadChannel:
    """Both engines and the frequency combiner.

    samples: int array [TRACKS, length] of 8-bit ADC samples per track.
    arrival: list of per-track arrays of the cycle in which each beat is on the AFE port, or None when every
    window is available at once (long runs without a beat schedule).
    """

    def __init__(self, config, samples, arrival=None, write_latency=3, trace=False, acquire_sign=True,
                 compensation_shift=4, positions=None, history_own_frequency=False):
        self.config = config
        self.samples = np.asarray(samples, dtype=np.int64)
        self.arrival = arrival
        self.write_latency = write_latency
        self.trace = trace
        self.acquire_sign = acquire_sign
        self.compensation_shift = compensation_shift
        self.positions = positions
        self.history_own_frequency = history_own_frequency
        length = self.samples.shape[1]
        self.beats_total = length // 4

        # Register fields per track
        self.step_nominal = config.per_track("step")
        self.ka = config.per_track("ka")
        self.kb = config.per_track("kb")
        self.ka_acq = config.per_track("ka_acq")
        self.kb_acq = config.per_track("kb_acq")
        self.loop_delay = np.maximum(config.per_track("loop_delay"), 1)
        self.depth = np.minimum(config.per_track("depth"), 8)
        self.kg = config.per_track("kg")
        self.predictor = wrap(config.per_track("predictor"), 8)
        self.mark = config.per_track("sync_mark")
        self.tolerance = config.per_track("sync_tolerance")
        self.acq_length = config.per_track("acq_length")
        self.search_length = config.per_track("search_length")
        self.block_bytes = 4 * config.per_track("block_words")
        self.weak_limit = 8 * config.per_track("weak_level")
        self.dropout_length = config.per_track("dropout_length")
        self.coefficients = wrap(np.asarray(config.equalizer, dtype=np.int64), 10)
        self.taps = config.eq_taps
        self.enabled = np.array([(config.track_enable >> t) & 1 for t in range(TRACKS)], dtype=bool)

        # Intake
        self.write_count = np.zeros(TRACKS, dtype=np.int64)
        self.beats_taken = np.zeros(TRACKS, dtype=np.int64)
        self.word_beat = np.zeros((TRACKS, self.beats_total + BUFFER_WORDS), dtype=np.int64)
        self.sample_overflow = np.zeros(TRACKS, dtype=bool)
        self.beats_dropped = np.zeros(TRACKS, dtype=np.int64)
        if arrival is None:
            self.word_beat[:, :self.beats_total] = np.arange(self.beats_total)
            self.write_count[:] = self.beats_total

        # Sample read
        self.tau = np.full(TRACKS, 1 << 16, dtype=np.int64)
        self.pending_step = np.zeros(TRACKS, dtype=np.int64)
        self.pending = np.zeros(TRACKS, dtype=bool)
        self.kept_word = np.zeros(TRACKS, dtype=np.int64)
        self.kept_valid = np.zeros(TRACKS, dtype=bool)

        # Gain and equalizer
        self.gain = (config.per_track("gain_initial") & 0x3FF) << 6
        self.delay_line = np.zeros((TRACKS, max(self.taps - 1, 1)), dtype=np.int64)

        # Timing loop
        self.history = np.zeros((TRACKS, HISTORY_DEPTH), dtype=np.int64)
        self.nu = np.zeros(TRACKS, dtype=np.int64)
        self.phi = np.zeros(TRACKS, dtype=np.int64)
        self.running_sum = np.zeros(TRACKS, dtype=np.int64)
        self.restart_count = np.zeros(TRACKS, dtype=np.int64)
        self.phi_start = np.zeros(TRACKS, dtype=np.int64)
        self.loop_phi = np.zeros((TRACKS, LOOP_ENTRIES), dtype=np.int64)
        self.loop_freq = np.zeros((TRACKS, LOOP_ENTRIES), dtype=np.int64)
        self.loop_index = np.zeros(TRACKS, dtype=np.int64)
        self.global_freq = 0

        # Viterbi
        self.metric = np.zeros((TRACKS, 8), dtype=np.int64)
        self.survivor = np.zeros((TRACKS, 8), dtype=np.int64)
        self.z_previous = np.zeros(TRACKS, dtype=np.int64)
        self.early = np.zeros(TRACKS, dtype=np.int64)

        # Sync control
        self.state = np.where(self.enabled, ACQUIRE, OFF)
        self.preamble_mode = self.enabled.copy()
        self.counter = np.zeros(TRACKS, dtype=np.int64)
        self.shift = np.zeros(TRACKS, dtype=np.int64)
        self.bit_count = np.zeros(TRACKS, dtype=np.int64)
        self.byte = np.zeros(TRACKS, dtype=np.int64)
        self.block_count = np.zeros(TRACKS, dtype=np.int64)
        self.weak_run = np.zeros(TRACKS, dtype=np.int64)
        self.lost_count = np.zeros(TRACKS, dtype=np.int64)
        self.sync_lost = np.zeros(TRACKS, dtype=bool)
        self.sync_found = np.zeros(TRACKS, dtype=bool)
        self.bytes_out = [[] for _ in range(TRACKS)]
        self.first_out = [[] for _ in range(TRACKS)]

        # Statistics and traces
        self.symbols = np.zeros(TRACKS, dtype=np.int64)
        self.empty_slots = np.zeros(TRACKS, dtype=np.int64)
        self.rotation = 0
        self.records = [[] for _ in range(TRACKS)] if trace else None
        self.windows = [[] for _ in range(TRACKS)] if trace else None

    # Beat schedule

    def take_beats(self, rotation):
        slot_cycle = 16 * rotation + (TRACK_INDEX % ENGINE_TRACKS)
        arrived = np.array([np.searchsorted(self.arrival[t], slot_cycle[t] - self.write_latency, side="right")
                            for t in range(TRACKS)], dtype=np.int64)
        new = arrived - self.beats_taken
        if not new.any():
            return
        read_word = (((self.tau >> 16) - 1) >> 2)
        space = np.maximum(BUFFER_WORDS - (self.write_count - read_word), 0)
        accepted = np.where(self.enabled, np.minimum(new, space), 0)
        dropped = new - accepted
        for step in range(int(accepted.max(initial=0))):
            rows = np.nonzero(accepted > step)[0]
            self.word_beat[rows, self.write_count[rows] + step] = self.beats_taken[rows] + step
        self.write_count += accepted
        self.beats_taken = arrived
        self.beats_dropped += np.where(self.enabled, dropped, 0)
        self.sample_overflow |= self.enabled & (dropped > 0)

    def clear_overflow(self, mask):
        for track in range(TRACKS):
            if mask >> track & 1:
                self.sample_overflow[track] = False

    # One rotation of every engine

    def step_rotation(self):
        rotation = self.rotation
        self.rotation += 1
        if self.arrival is not None:
            self.take_beats(rotation)

        # Sample read
        self.tau = np.where(self.pending, self.tau + self.pending_step, self.tau)
        self.pending[:] = False
        start = (self.tau >> 16) - 1
        low_word = start >> 2
        high_word = (start + 3) >> 2
        available = self.enabled & (high_word < self.write_count) & (high_word + 4 <= 4 * self.beats_total)
        kept_high = self.kept_valid & (self.kept_word == high_word)
        kept_low = self.kept_valid & (self.kept_word == low_word) & (high_word != low_word)
        valid = available & (kept_high | kept_low)
        fetch_low = self.enabled & (low_word < self.write_count) & ~(kept_high | kept_low)
        self.kept_word = np.where(valid, high_word, np.where(fetch_low, low_word, self.kept_word))
        self.kept_valid |= fetch_low
        self.empty_slots += self.enabled & ~valid
        if not valid.any():
            return valid

        position = start[:, None] + np.arange(4)
        word = np.clip(position >> 2, 0, self.word_beat.shape[1] - 1)
        beat = self.word_beat[TRACK_INDEX[:, None], word]
        index = np.clip(beat * 4 + (position & 3), 0, self.samples.shape[1] - 1)
        window = self.samples[TRACK_INDEX[:, None], index]
        mu = (self.tau >> 11) & 31

        # Interpolator
        x = ((INTERP[mu] * window).sum(axis=1) + 64) >> 7

        # Gain
        y = saturate((x * (self.gain >> 6) + 128) >> 8, 10)

        # Equalizer
        total = self.coefficients[:, 0] * y
        for tap in range(1, self.taps):
            total = total + self.coefficients[:, tap] * self.delay_line[:, tap - 1]
        z = saturate((total + 128) >> 8, 10)

        # Slicer and gain error
        decision = np.where(z > 31, 1, np.where(z < -31, -1, 0))
        magnitude = np.abs(z)
        gain_error = np.where(magnitude > 31, magnitude - 64, 0)
        weak = magnitude < self.weak_limit

        # Mueller-Muller on slicer or early decisions
        # Acquisition mode covers only the acquisition after track start, which runs on the preamble. After a
        # loss of sync the track acquires again on random data, where the sign decisions and the larger gains
        # throw nu far off, so it keeps its tracking decisions and gains.
        acquiring = (self.state == ACQUIRE) & self.preamble_mode
        slicer_mode = acquiring | (self.depth == 0)
        depth = np.maximum(self.depth, 1)
        early = self.early
        a_m = (early >> (depth - 1)) & 1
        a_m1 = (early >> depth) & 1
        a_m2 = (early >> (depth + 1)) & 1
        a_m3 = (early >> (depth + 2)) & 1
        h0 = self.history[:, 0]
        h0_decision = np.where(h0 > 31, 1, np.where(h0 < -31, -1, 0))
        z_m = np.where(slicer_mode, z, self.history[TRACK_INDEX, depth - 1])
        z_m1 = np.where(slicer_mode, h0, self.history[TRACK_INDEX, depth])
        # Acquisition takes the sign of z, because on the 1100 preamble the three-level slicer has a stable
        # false lock half a symbol off, where the samples read +90, 0, -90, 0 and look like valid PR4 levels.
        if self.acquire_sign:
            decision = np.where(acquiring, np.where(z >= 0, 1, -1), decision)
            h0_decision = np.where(acquiring, np.where(h0 >= 0, 1, -1), h0_decision)
        sign_m = np.where(slicer_mode, decision, a_m - a_m2)
        sign_m1 = np.where(slicer_mode, h0_decision, a_m1 - a_m3)
        error = 64 * (z_m * sign_m1 - z_m1 * sign_m)

        # Loop-delay compensation and PI filter
        fresh = self.restart_count < self.loop_delay
        old_index = (self.loop_index - self.loop_delay) & (LOOP_ENTRIES - 1)
        phi_old = np.where(fresh, self.phi_start, self.loop_phi[TRACK_INDEX, old_index])
        freq_old = np.where(fresh, 0, self.loop_freq[TRACK_INDEX, old_index])
        # The phase correction is taken down by 2^-4 to the detector's gain. The Mueller-Muller output is about
        # 0.067 per 2^-16 sample of timing error at 1.25 samples per symbol, and an unscaled correction cancels
        # some 15 times more than the delayed error it stands for, which makes the loop ring at N above 4.
        correction = shift_round(wrap(phi_old - self.phi + self.running_sum, 16), self.compensation_shift)
        compensated = saturate(error + correction, 20)
        # Loop shifts round half up. A plain arithmetic shift loses half an LSB of nu every symbol, which the
        # loop then balances with a steady timing error of about 0.1 sample at kb = 9.
        proportional = shift_round(compensated, np.where(acquiring, self.ka_acq, self.ka))
        nu_next = saturate(self.nu + shift_round(compensated, np.where(acquiring, self.kb_acq, self.kb)), 16)
        # Under combining a track in acquisition mode still adds its own nu, because the global estimate leaves
        # out every track that has not found sync yet and is near 0 right after the tracks are enabled.
        if self.config.combine:
            frequency = np.where(acquiring, self.nu, self.global_freq)
        else:
            frequency = self.nu
        phase_step = wrap(frequency + proportional, 20)
        step = np.minimum(np.maximum(self.step_nominal + phase_step, 0), (1 << 19) - 1)

        if self.records is not None:
            for track in np.nonzero(valid)[0]:
                self.windows[track].append((int(mu[track]), [int(s) for s in window[track]]))
                self.records[track].append((
                    int(self.tau[track]), int(x[track]), int(y[track]), int(z[track]), int(error[track]),
                    int(compensated[track]), int(step[track]), int(self.nu[track]), int(self.gain[track]),
                ))

        if self.positions is not None:
            rows = np.nonzero(valid & (self.symbols < self.positions.shape[1]))[0]
            self.positions[rows, self.symbols[rows]] = self.tau[rows] >> 11

        # Commit the timing loop
        # The loop history keeps the frequency term that was added to the phase. Keeping nu instead (only for
        # the comparison run of the long test) leaves a steady error under combining.
        stored = self.nu if self.history_own_frequency else frequency
        write_index = self.loop_index
        self.loop_phi[TRACK_INDEX, write_index] = np.where(valid, self.phi, self.loop_phi[TRACK_INDEX, write_index])
        self.loop_freq[TRACK_INDEX, write_index] = np.where(valid, stored,
                                                            self.loop_freq[TRACK_INDEX, write_index])
        self.loop_index = np.where(valid, (self.loop_index + 1) & (LOOP_ENTRIES - 1), self.loop_index)
        self.phi = np.where(valid, (self.phi + phase_step) & 0xFFFF, self.phi)
        self.running_sum = np.where(valid, wrap(self.running_sum + stored - freq_old, 20), self.running_sum)
        self.restart_count = np.where(valid, np.minimum(self.restart_count + 1, 15), self.restart_count)
        self.nu = np.where(valid, nu_next, self.nu)
        self.pending_step = np.where(valid, step, self.pending_step)
        self.pending = valid.copy()
        self.history[valid, 1:] = self.history[valid, :-1]
        self.history[valid, 0] = z[valid]

        # Commit gain and equalizer
        gain_step = shift_round(gain_error << 8, self.kg)
        self.gain = np.where(valid, np.minimum(np.maximum(self.gain - gain_step, 0), 0xFFFF), self.gain)
        if self.taps > 1:
            self.delay_line[valid, 1:] = self.delay_line[valid, :-1]
            self.delay_line[valid, 0] = y[valid]

        # Viterbi add-compare-select
        p = self.predictor
        weighted = 2 * z - ((p * 2 * self.z_previous + 64) >> 7)
        target = 128 * BRANCH_U[None] - p[:, None, None] * BRANCH_V[None]
        branch = (target * target - 2 * weighted[:, None, None] * target) >> 8
        candidate = (self.metric[:, PREVIOUS] + branch) & 0xFFF
        pick = modulo_less(candidate[:, :, 1], candidate[:, :, 0]).astype(np.int64)
        metric = np.where(pick == 1, candidate[:, :, 1], candidate[:, :, 0])
        origin = PREVIOUS[np.arange(8)[None, :], pick]
        survivor = ((self.survivor[TRACK_INDEX[:, None], origin] << 1) | pick) & 0xFFFF
        best = best_state(metric)
        best_survivor = survivor[TRACK_INDEX, best]
        early_next = (best_survivor << 3 | (best & 1) << 2 | (best >> 1 & 1) << 1 | best >> 2 & 1)
        bit = early_next >> 18 & 1
        self.metric = np.where(valid[:, None], metric, self.metric)
        self.survivor = np.where(valid[:, None], survivor, self.survivor)
        self.early = np.where(valid, early_next, self.early)
        self.z_previous = np.where(valid, z, self.z_previous)

        self.sync_control(valid, bit, weak)
        self.symbols += valid
        if self.config.combine and rotation % 2 == 1:
            self.combine_frequency()
        return valid

    # Sync control and byte assembly

    def sync_control(self, valid, bit, weak):
        self.weak_run = np.where(valid, np.where(weak, np.minimum(self.weak_run + 1, 255), 0), self.weak_run)
        self.shift = np.where(valid, (self.shift << 1 | bit) & 0xFFFF, self.shift)
        state = self.state
        dropout = (valid & ((state == SEARCH) | (state == DATA)) & (self.dropout_length > 0)
                   & (self.weak_run >= self.dropout_length))

        # Acquire
        acquire = valid & (state == ACQUIRE)
        acquire_done = acquire & (self.counter + 1 >= self.acq_length)

        # Search
        search = valid & (state == SEARCH) & ~dropout
        match = search & (popcount16(self.shift ^ self.mark) <= self.tolerance)
        search_timeout = search & ~match & (self.counter + 1 >= self.search_length)

        # Data
        data = valid & (state == DATA) & ~dropout
        byte = (self.byte << 1 | bit) & 0xFF
        byte_done = data & (self.bit_count == 7)
        block_done = byte_done & (self.block_count + 1 >= self.block_bytes)
        for track in np.nonzero(byte_done)[0]:
            self.first_out[track].append(self.block_count[track] == 0)
            self.bytes_out[track].append(int(byte[track]))

        # Loss of sync
        lost = dropout | search_timeout
        for track in np.nonzero(lost & (state == DATA))[0]:
            partial = len(self.bytes_out[track]) % 4
            if partial:
                del self.bytes_out[track][-partial:]
                del self.first_out[track][-partial:]

        # Next state
        next_state = state.copy()
        next_state = np.where(acquire_done | block_done, SEARCH, next_state)
        next_state = np.where(match, DATA, next_state)
        next_state = np.where(lost, ACQUIRE, next_state)
        counter = np.where(acquire | search, self.counter + 1, self.counter)
        counter = np.where(acquire_done | block_done | match | lost, 0, counter)
        self.counter = counter
        self.byte = np.where(data, byte, self.byte)
        self.bit_count = np.where(data, (self.bit_count + 1) & 7, np.where(match, 0, self.bit_count))
        self.block_count = np.where(byte_done, self.block_count + 1, self.block_count)
        self.block_count = np.where(match, 0, self.block_count)
        self.weak_run = np.where(lost, 0, self.weak_run)
        self.lost_count = np.where(lost, np.minimum(self.lost_count + 1, 255), self.lost_count)
        self.sync_lost |= lost
        self.sync_found |= match
        self.preamble_mode &= ~acquire_done
        self.state = next_state

        # Compensation restarts on every entry to acquisition
        self.phi_start = np.where(lost, self.phi, self.phi_start)
        self.running_sum = np.where(lost, 0, self.running_sum)
        self.restart_count = np.where(lost, 0, self.restart_count)

    # Frequency combiner

    def combine_frequency(self):
        counted = self.enabled & ((self.state == SEARCH) | (self.state == DATA))
        total = int((self.config.weights * self.nu * counted).sum())
        self.global_freq = int(saturate(shift_round(total, self.config.combine_shift), 16))

    # Results

    def run(self, rotations, clear_at=None, clear_mask=0):
        for rotation in range(rotations):
            if clear_at is not None and rotation == clear_at:
                self.clear_overflow(clear_mask)
            self.step_rotation()
        return self

    def words(self, track):
        data = self.bytes_out[track]
        first = self.first_out[track]
        result = []
        for index in range(0, len(data) - 3, 4):
            value = data[index] | data[index + 1] << 8 | data[index + 2] << 16 | data[index + 3] << 24
            result.append((value, bool(first[index])))
        return result


if __name__ == "__main__":
    # Interpolator table, for the RTL's constant function
    for phase in range(32):
        print(f"{phase:2d} " + " ".join(f"{value:4d}" for value in INTERP[phase]))
