walvis-rch specification
========================

walvis-rch is the read channel of a linear tape drive controller. It takes the ADC samples of all 32 head tracks,
recovers symbol timing and gain per track, equalizes, detects the data with an 8-state noise-predictive Viterbi
detector, finds the sync mark of each block and hands the detected bytes to the formatter. The block is built flat in
sky130hd with six SRAM macros. One layout closes at 83.33 MHz for current cartridges (full rate), at 55.56 MHz for older
ones (legacy rate) and at 25 MHz for scan shift.

Two engines do the work. Each serves 16 tracks in a fixed rotation, one track per cycle of the datapath clock clk_rc,
so each track gets one symbol slot in 16 cycles. Engine 0 serves tracks 0 to 15 and engine 1 tracks 16 to 31. The
context of a track (read position, gain, equalizer delay line, loop filter, path metrics, sync counters) is kept in
flops, mostly in rings that turn with the rotation, and each engine has three SRAMs: a sample buffer, a loop history
and a byte buffer. With two engines the block handles two symbols a cycle, which is 166.7 Msymbol/s at full rate or
5.21 Msymbol/s per track.

Follow one symbol through an engine. The sample read picks the four ADC samples around the track's read position, the
interpolator computes the signal at the fractional position, and the gain stage and the equalizer shape it to the PR4
target. The timing loop compares the equalized sample with early decisions of the Viterbi detector, filters the
Mueller-Muller timing error and moves the read position for the track's next symbol. The detector's decided bits go to
the sync control, which finds the sync mark and packs the bits of the block into bytes in the byte buffer. The byte
output reads whole 32-bit words back out, and the formatter port merges the words of both engines onto one stream.

The ports and registers are specified in :doc:`interface`. Review findings are cited by their ids (DR-01, R2-1 and so on)
from :doc:`design_review`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Module
     - Clock
     - Work
     - Main state per track, or widths
   * - ``rch_afe_port``
     - clk_rc
     - Port register for the AFE beat, steered to an engine by ``afe_track[4]``.
     - 32-bit beat, 5-bit track
   * - ``rch_intake``
     - engine, ungated
     - Writes each beat as one word into the track's 32-word ring (sample buffer port 0) and drops beats of disabled
       or full tracks.
     - 6-bit write pointer, sticky overflow flag
   * - ``rch_sample_read``
     - engine, gated
     - Slot counter, read position, read decision (port 1), window cut and the slot-valid rule.
     - 24-bit position, 32-bit kept word with 6-bit index and valid bit
   * - ``rch_interp``
     - engine, gated
     - 4-tap cubic Lagrange interpolator over 32 phases.
     - 8-bit samples, 9-bit Q1.7 taps, 10-bit output
   * - ``rch_gain``
     - engine, gated
     - Digital gain and its loop.
     - 16-bit u2.14 gain and a start flag
   * - ``rch_equalizer``
     - engine, gated
     - Symbol-rate FIR of ``EQ_TAPS`` taps with coefficients per track.
     - ``EQ_TAPS`` - 1 past inputs of 10 bits
   * - ``rch_timing_loop``
     - engine, gated
     - Slicer, Mueller-Muller detector on early decisions, PI filter with loop-delay compensation, loop history
       ports.
     - 16-bit phase, 16-bit integrator, 20-bit running sum, 4-bit restart count, 16-bit start phase, 9 past samples
       with a fill count, 4-bit history index
   * - ``rch_viterbi``
     - engine, gated
     - 8-state NPML detector with register-exchange survivors and a three-stage add-compare-select.
     - 8 x 12-bit path metrics, 8 x 16-bit survivors, 19-bit best path, 10-bit previous sample
   * - ``rch_sync_ctrl``
     - engine, gated (flags ungated)
     - Acquisition and sync state machine, byte assembly, byte buffer port 0.
     - 2-bit state, acquisition flag, 15-bit counter, 15-bit shift register, 8-bit weak run, drop flag, 6-bit word
       pointer, 16 first-word bits, 8-bit lost count, 16-bit byte count
   * - ``rch_byte_out``
     - engine, ungated
     - Round robin over tracks with a complete word, reads its 4 bytes (port 1), 2-entry word queue.
     - 6-bit word read pointer
   * - ``rch_engine_regs``
     - engine, ungated
     - Engine and track registers, read-back merge, W1C clear pulses, SYMBOLS and WORDS counters.
     - taps, combining weight
   * - ``rch_freq_combine``
     - clk_rc
     - Weighted sum of the 32 track frequencies into the global estimate, in pick, multiply, accumulate and scale
       stages.
     - 32 x 16-bit frequency, 25-bit sum, 16-bit estimate
   * - ``rch_fmt_port``
     - clk_rc
     - Round robin over the two engines, skid register, registered stream outputs.
     -
   * - ``rch_top_regs``
     - clk_rc
     - Global registers, interrupt status, read-back merge and decode error.
     -
   * - ``rch_axi_regs``
     - aclk
     - AXI4-Lite slave, one access at a time, ID register.
     -
   * - ``rch_cfg_bridge``
     - aclk and clk_rc
     - Four-phase request and acknowledge between the AXI slave and the clk_rc registers.
     - 
   * - ``rch_clock_mux``
     - own inputs
     - Glitch-free 2:1 clock mux of kit cells, as ``u_rate_mux``, ``u_rc_scan_mux`` and ``u_aclk_scan_mux``, and as
       each engine's clock gate (``u_scan_mux``).
     -
   * - ``rch_sync``, ``rch_reset_sync``
     - wrappers
     - Two-flop synchronizer, reset synchronizer.
     -

``rch_engine`` holds one engine and is instanced as ``u_engine0`` and ``u_engine1``. It adds no delay registers of its
own, so the schedule below is the sum of the units' ``LATENCY`` values. The SRAM wrappers are ``rch_sample_buffer``,
``rch_loop_history`` and ``rch_byte_buffer``, each around one kit macro named ``u_sram``.

Numeric formats
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Quantity
     - Bits
     - Format
   * - ADC sample
     - 8
     - signed integer
   * - Read position
     - 24
     - unsigned 8.16 samples, modulo 256, held as tau - 1.0 so that its integer part is the window start
   * - Interpolation phase mu
     - 5
     - top bits of the position fraction, in 1/32 sample
   * - Interpolator output x, gain output y, equalizer output z
     - 10
     - signed integer, saturated. The PR4 levels of z are -64, 0 and +64.
   * - Gain g
     - 16
     - unsigned u2.14, its top 10 bits (u2.8) used in the multiply
   * - Equalizer tap
     - 10
     - signed Q2.8
   * - Predictor p
     - 8
     - signed Q0.7
   * - STEP (nominal samples per symbol)
     - 18
     - unsigned u2.16
   * - Step to the sample read
     - 19
     - unsigned u3.16, negative sums clamped to 0
   * - Phase phi, start phase
     - 16
     - 2^-16 sample, modulo 2^16
   * - Integrator nu, frequency term f, global estimate G
     - 16
     - signed, 2^-16 sample per symbol
   * - Timing error e, e'
     - 18
     - signed. After the loop shifts they are added to the phase in 2^-16 sample.
   * - Delay correction c
     - 13
     - signed, in the units of e, at most 2048 in magnitude
   * - Running sum S
     - 20
     - signed, 2^-16 sample
   * - Path metric
     - 12
     - unsigned, compared modulo 2^12

Schedule and loop bound
-----------------------

The timing loop of a track must close within one rotation. The step computed from symbol k sets the read of symbol
k + 1, which starts 16 cycles after the read of symbol k. The table gives the built schedule, with cycles counted from
the cycle in which the slot counter names track t. The units' ``LATENCY`` values are 3 (sample read, slot start to
window), 2 (interpolator), 2 (gain), 3 (equalizer) and 5 (timing loop, equalized sample to step), so the step is
registered at the end of cycle 14 and lands in the position at the end of cycle 15. The Viterbi detector has a latency
of 11 and runs beside the timing loop.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``rch_sample_read``
     - Window start, phase, availability and read decision from t's position and kept word. The port 1 address goes to
       the sample buffer.
   * - 1
     - sample buffer
     - The macro takes the address on the rising edge. Read data is valid after the falling edge.
   * - 2
     - ``rch_sample_read``
     - Read data is registered with no logic in front. The window is cut from the kept word and the read word.
   * - 3, 4
     - ``rch_interp``
     - Tap lookup and four products, then sum and rounding.
   * - 5, 6
     - ``rch_gain``
     - Gain read and two partial products, then sum, rounding and saturation.
   * - 7 to 9
     - ``rch_equalizer``
     - Products with taps selected a cycle earlier, sums over the taps, then rounding and saturation.
   * - 10
     - ``rch_timing_loop``, select
     - Slicer, sign or early decisions, weak flag, loop history read of entry k - N. The Viterbi detector takes the
       same sample and hands over the track's best path.
   * - 11
     - term
     - Mueller-Muller terms, the track's loop state, frequency term and the choice of loop shifts.
   * - 12
     - correct
     - History data registered, phase drift and running sum, history write of entry k, gain error out.
   * - 13
     - error
     - e' = e + c and the rounded loop shifts.
   * - 14
     - filter
     - New phase and integrator, step.
   * - 15
     - ``rch_sample_read``
     - The registered step is added to t's position.
   * - 16
     -
     - Cycle 0 of t's next slot reads with the new position.
   * - 10 to 14
     - ``rch_viterbi``
     - Previous sample and start flag, prediction product, whitened sample, predictor times whitened sample, branch
       metrics.
   * - 15 to 17
     - ``rch_viterbi``, ACS
     - Candidate metrics (adds), the eight compares, then the select of metrics and survivors by the registered
       decisions. Path metrics and survivors are written back at the end of cycle 17.
   * - 18 to 20
     - ``rch_viterbi``
     - Best state over three stages of one compare each (pairs, halves, final), best path written back, decided bit
       out.
   * - 20
     - ``rch_sync_ctrl``
     - The next track's registers are read and its mark distance and counter limits are compared.
   * - 21
     - ``rch_sync_ctrl``
     - Slot of t: state, counters, byte assembly and buffer-full test.
   * - 22
     - ``rch_sync_ctrl``
     - Byte write, restart, acquisition flag and events leave from flops. The byte buffer writes in cycle 23.

Cycle 15 gives the wire between the timing loop and the sample read a cycle of its own, so there is no spare cycle in
the rotation. The gain loop closes with room to spare. The gain error leaves in cycle 12, the new gain is written at
the end of cycle 13 and the track's next gain read is in cycle 21. The best path of symbol k is written at the end of
cycle 20 and read as early decisions for symbol k + 1 in cycle 26.

Sync control also closes a loop with the timing loop. A loss of sync at symbol k restarts the delay compensation from
symbol k + 1 on, and the end of the first acquisition at symbol k switches the loop to tracking from symbol k + 1 on.
The restart and the acquisition flag of symbol k are visible from cycle 22, and the select stage of symbol k + 1 comes
no earlier than cycle 26, so the bound holds with 4 cycles to spare. It holds as long as the Viterbi latency is 15 or
less. A restart is held as pending by track until the track's next valid slot takes it, so it is never missed when the
next slot is empty.

Every stage is one clk_rc cycle of 12 ns at full rate. At the slow corner, 0.36 ns of uncertainty and the flop's setup
leave about 11 ns for logic and wire. The SRAM read stages are shorter because read data comes after the falling edge.
From that edge 6.0 ns remain, less 0.36 ns uncertainty, 0.58 ns read delay with the 10% derate, 0.6 ns of skew and
about 0.65 ns of setup and OCV, which leaves about 3.8 ns for the wire to the register (DR-11). The SRAMs have typical
views only, so this figure is an estimate. The rotation has no spare cycle, so a loop stage that misses timing is
rebalanced with its neighbours rather than given another register. No multicycle path is used.

Slot-valid rule
~~~~~~~~~~~~~~~

A slot gives a track room for one symbol but does not guarantee one (DR-01). When the window that the position asks for
is not yet in the sample buffer, the slot goes out empty. It carries a valid bit of 0 down the pipeline, and all
per-track state of the units behind it (position, gain, delay line, loop state, path metrics, sync state) holds. The
tape's symbol rate per track can therefore be anything up to clk_rc/16, which is 5.21 Msymbol/s at full rate and 3.47
Msymbol/s at legacy rate, with 1.0 to 2.0 ADC samples per symbol.

For window start s the samples are s to s + 3, in words w0 = s >> 2 and w1 = (s + 3) >> 2, and the window straddles two
words when s is not a multiple of 4. A word w is available when it has been counted by the intake, that is when
(written - w - 1) mod 64 < 32. Each track keeps the higher-addressed word of its last window (DR-07), and the read
decision is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kept word
     - Read on port 1
     - Slot
   * - w0, window in one word
     - none
     - full
   * - w0, window straddles, w1 available
     - w1, which becomes the kept word
     - full
   * - w0, window straddles, w1 not available
     - none
     - empty
   * - w1, window straddles (after a stall)
     - w0, kept word stays w1
     - full
   * - neither, w0 available
     - w0, which becomes the kept word
     - empty
   * - neither, w0 not available
     - none
     - empty

A slot therefore reads at most one word, for any step under 4 samples. At 1.0 to 2.0 samples per symbol the empty
cases occur at a track's start and when the tape runs slower than the slots.

Track contexts
--------------

Each unit on the gated clock keeps its track contexts in rings of flops that turn with the rotation. Every cycle each
ring shifts by one place, so the stage that reads a context always finds its own track's entry at the head, and the
stage that writes it back puts it where the track's entry will return to the head 16 cycles later. A context that is
written back d cycles after it is read spends those cycles in pipeline registers, and its ring holds the other 16 - d
entries. An empty slot writes back what it read. The rings need no read multiplexer or write decode. In the first
form of the RTL the contexts were register files indexed by track, and those multiplexers and decodes took much of
each unit's cells and set the worst paths.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - In rings
     - Indexed by track
   * - ``rch_sample_read``
     - position, kept word with its index and valid bit
     - oldest word still needed, for the intake
   * - ``rch_gain``
     - gain, start flag
     -
   * - ``rch_equalizer``
     - delay line
     - taps, in the engine registers
   * - ``rch_timing_loop``
     - past samples with fill count, history index, phase, integrator, running sum, restart count, start phase, start
       flag
     - pending restarts
   * - ``rch_viterbi``
     - previous sample, path metrics, survivors, best path, start flag
     -
   * - ``rch_sync_ctrl``
     - counter, mark shift register, weak run, word-drop flag
     - state, acquisition flag, word pointer, first-word bits, lost count, byte count, start flag
   * - ``rch_intake``, ``rch_byte_out``, ``rch_freq_combine``, ``rch_engine_regs``
     -
     - all

A context stays indexed when another unit, the registers or the byte output reads it by track at any time.

The rings rely on three rules:

- The rotation is strict. The slot counter advances in every cycle of the gated clock, valid or not, and each stage
  sees a track one stage latency after the stage in front of it. The write-back places follow from the ``LATENCY``
  values (for example the sample read adds the returning step one place before the head, and the gain update lands at
  a place set by the gain, equalizer and timing-loop latencies), so a change of a unit's latency moves them. The
  track fields on the stage buses are checked by the unit testbenches and not used by the rings.
- A context is cleared, or marked to read as clear, each time its entry passes a fixed place in the ring while the track
  is disabled. Every entry passes once in 16 cycles, so a track disabled for at least 16 cycles has every ring entry
  cleared. The track then starts from clean state when it is enabled again.
- A track stays disabled for at least 32 clk_rc cycles, as :doc:`interface` requires. That covers the 16 cycles of the
  clear and lets the track's slots still in the pipeline leave first.

The engine clock gate keeps the clock running long enough for the clear after the last disable and after reset (see
Engine clock gates). Most ring flops have no reset. They are cleared in the first 32 cycles after reset, or masked by
start flags that do have one.

Signal processing
-----------------

Interpolator
~~~~~~~~~~~~

The interpolator gives the signal at s + 1 + mu/32 from the four samples x(s) to x(s+3), with cubic Lagrange taps for
m = mu in 0 to 31:

.. math::

   h_0 = \frac{-m(m-32)(m-64)}{6 \cdot 32^3},\;
   h_1 = \frac{(m+32)(m-32)(m-64)}{2 \cdot 32^3},\;
   h_2 = \frac{-(m+32)m(m-64)}{2 \cdot 32^3},\;
   h_3 = \frac{(m+32)m(m-32)}{6 \cdot 32^3}

Each tap is rounded to the Q1.7 integer H_i = round(128 h_i), half away from zero, by a constant function at
elaboration, so the 32-phase table is plain logic. The output is

.. math::

   x = \Bigl(\sum_{i=0}^{3} H_i\, x_{s+i} + 64\Bigr) \gg 7

The taps of any phase add up to at most 160/128 in magnitude, so x fits 10 bits without saturation.

Gain loop
~~~~~~~~~

Each track has a gain g in u2.14, loaded with GAIN.initial << 6 while the track is disabled and once more as it
starts, so an initial gain written together with the enable is used. The sample is scaled as
y = sat10((x g[15:6] + 128) >>> 8). The gain error comes from the equalized sample against the PR4 level of 64,
err = :math:`|z| - 64` when :math:`|z| > 31` and 0 otherwise, and the update is
g = clamp(g - rnd_kg(err << 8), 0, 65535), with the rounded shift defined under the timing loop.

Equalizer
~~~~~~~~~

z = sat10((sum over i of c_i y(k-i) + 128) >>> 8) for i = 0 to ``EQ_TAPS`` - 1, with the track's taps c_i. The
delay line shifts on valid slots only and is cleared while the track is disabled. ``EQ_TAPS`` is 4 in this build,
the value within the accepted 4 to 8 that comes nearest the size estimate (see Size).

Timing loop
~~~~~~~~~~~

The slicer decides d(z) = +1 for z > 31, -1 for z < -31 and 0 otherwise. While tracking, with a decision depth D of 1 to 8,
the timing error is taken on early decisions of the Viterbi detector for symbol m = k - D. The detector's best path of
the track gives the bits a(m) to a(m-3), the PR4 symbols are s(m) = a(m) - a(m-2) and s(m-1) = a(m-1) - a(m-3), and
the samples z(m) and z(m-1) come from the track's 9-entry history of past z. With D = 0 the slicer is used instead,
with z(m) = z(k), z(m-1) = z(k-1) and s = d(z). The Mueller-Muller detector gives

.. math::

   e_k = 64\,\bigl(z_m\, s_{m-1} - z_{m-1}\, s_m\bigr)

Its magnitude reaches 65,536, so e takes 18 bits. For a small timing offset of tau (in 2^-16 sample) the detector gives
on average about K_d tau, with a detector gain K_d of about 1/15 at 1.25 samples per symbol.

Acquisition mode covers only the first ACQUIRE after a track is enabled, and ends when that ACQUIRE passes to SEARCH.
In this mode the loop decides on the sign of z (+1 for z >= 0, -1 otherwise, for z(k) and z(k-1)) whatever D is, uses
the shifts ka_acq and kb_acq, and adds its own integrator even when combining is on. The preamble is the 1100 pattern,
on which the three-level slicer has a stable false lock half a symbol off, where the samples look like valid PR4
levels. The global estimate at that time leaves out every track that has not found sync and is near zero. An ACQUIRE
after a loss of sync runs on random data, where sign decisions and the larger gains would throw the integrator far off,
so it keeps the tracking decisions, the shifts ka and kb and the combined frequency.

The loop filter is proportional plus integral. The loop history compensates the loop delay as described in
"Compensation of PLL Loop Delay in Read Channels for Tape Storage Systems" (section II, the circuits of Figs. 2 and 3,
per channel). "Impact of Loop Delay on the Performance of Gardner Timing Recovery" (section III) shows how the
mean-square phase error of a feedback timing loop grows with the delay, which is why we close the loop within one
rotation and compensate what the decision depth adds.

Every right shift in a loop rounds half up. We write

.. math::

   \mathrm{rnd}_k(x) = (x + 2^{k-1}) \gg k \quad (k \ge 1), \qquad \mathrm{rnd}_0(x) = x

with an arithmetic shift. It is used for p, the integrator update, the gain update and the combiner's G. A truncating
shift is biased by half an LSB towards minus infinity, and the integrator would balance that bias with a steady timing
error.

For symbol k of a track, with loop delay N of 1 to 15 and the history entry of symbol k - N holding phi(k-N) and
f(k-N):

.. math::

   D_k &= \bigl[\phi_{k-N} - \phi_k + S_k\bigr] \bmod 2^{16}, \qquad S_k = \sum_{j=1}^{N} f_{k-j} \\
   c_k &= \mathrm{rnd}_4(D_k), \qquad e'_k = e_k + c_k \\
   p_k &= \mathrm{rnd}_{k_a}(e'_k), \qquad \nu_{k+1} = \mathrm{sat}_{16}\bigl(\nu_k + \mathrm{rnd}_{k_b}(e'_k)\bigr) \\
   \phi_{k+1} &= (\phi_k + f_k + p_k) \bmod 2^{16}, \qquad \mathrm{step}_k = \max(0,\ \mathrm{STEP} + f_k + p_k)

D is read as a signed 16-bit number, so c lies within plus or minus 2048 and e' stays within 18 bits without
saturation. The loop shifts are ka and kb, or ka_acq and kb_acq in acquisition mode. The frequency term f(k) is the
track's integrator nu(k) from before this symbol's update, or the global estimate G when cross-track combining is on
and the track is not in acquisition mode. The history entry written for symbol k is the phase before the update and
the frequency term actually added, {phi(k), f(k)}, and the running sum follows as S(k+1) = S(k) + f(k) - f(k-N).

Since phi(k) - phi(k-N) is the sum of f + p over the last N symbols,

.. math::

   D_k = -\sum_{j=1}^{N} p_{k-j} \pmod{2^{16}},

which is minus the phase that the proportional path has moved over the last N symbols. Those moves have not yet
reached the detector, and Fig. 3 subtracts them from the timing error as alpha times the sum of the last N
loop-filter inputs. Fig. 3 counts the error in units of phase. Our e counts a phase move of tau as about K_d tau, so
the same subtraction in the detector's units is K_d D(k), and 2^-4 is the power of two nearest K_d. Unscaled, the
correction would cancel about 15 times more than the delayed error it stands for. The phase sum is exact in the RTL,
because the running sum adds and later subtracts the same stored bits and the phase difference is taken modulo 2^16
(DR-06). Only the conversion to the detector's units rounds. The delay to compensate is set mostly by the decision
depth. The loop-delay compensation paper reports (section IV) that a mismatch of a few symbols between the actual and
the assumed delay does not affect the performance.

Cross-track frequency combining follows the frequency-combining scheme of section III (Fig. 6(b)), with the hybrid
compensation of Fig. 8. The global estimate is used for the frequency term and each track keeps its own phase for the
phase term. ``rch_freq_combine`` holds the latest integrator of each of the 32 tracks. A scan of 32 cycles, one track a
cycle, forms

.. math::

   G = \mathrm{sat}_{16}\Bigl(\mathrm{rnd}_W\Bigl(\sum_{t\ \mathrm{active}} w_t\, \nu_t\Bigr)\Bigr)

in a 25-bit sum over the tracks that are enabled and in SEARCH or DATA, with the 4-bit weight w of each track and the
shift W from COMBINE. With weights of 1, W = 5 and all 32 tracks active, G is the mean of the integrators, and with
fewer tracks active it is smaller by their share. The scan picks, multiplies, accumulates and scales in separate
stages. G changes once every 32 cycles, four cycles after the scan has addressed track 31, and goes to both engines
and the GLOBAL_FREQ register. W is taken with the first pick of a scan and kept for the whole scan. Because the history
stores the term actually added, the correction stays exact when G differs from the track's integrator.

Restart of the running sum
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a restart the history holds entries that the running sum never added, so they must not be subtracted (R2-5). A
restart sets the start phase to the current phase and clears S and the restart count n. Until n reaches N, the start
phase and a zero frequency term stand in for the history entry, so D(k) is minus the proportional output since the
restart. The count saturates at 15. A restart happens when:

- a track starts, which also clears its phase and integrator,
- a track loses sync at symbol k, from symbol k + 1 on, with the phase after symbol k's update as the start phase,
- a write to LOOP changes N, which restarts all tracks of that engine.

The timing loop keeps a registered copy of N, and both the history address and the n < N test use that copy, so that
a slot cannot mix an entry read with one N and a test made with the other.

Viterbi detector
~~~~~~~~~~~~~~~~

The detector works on the PR4 target with a first-order noise predictor. The state is s = {a(k-1), a(k-2), a(k-3)}, and
a branch with the new bit a(k) leads to {a(k), a(k-1), a(k-2)}. With u = a(k) - a(k-2) and v = a(k-1) - a(k-3), the
whitened sample and the branch target are

.. math::

   W_2 = 2 z_k - \bigl((2 p\, z_{k-1} + 64) \gg 7\bigr), \qquad T_2 = 128 u - p v

and the branch metric drops the W2 squared term that all branches share:

.. math::

   \mathrm{bm}(u, v) = \bigl(T_2^2 - 2 W_2 T_2\bigr) \gg 8
   = \bigl(T_2^2 - 256\, u\, W_2 + 2\, v\, p\, W_2\bigr) \gg 8

T2 squared takes only the values (128 - p)^2, 128^2, (128 + p)^2, p^2 and 0. The unit keeps the three that depend on p
in registers, forms p W2 once per symbol and builds the nine distinct metrics with adds. Only bits 19 to 8 of each sum
reach the 12-bit path metrics, so the sums are formed modulo 2^20.

The add-compare-select compares modulo 2^12 (a < b when (a - b) mod 2^12 >= 2^11) and a tie picks a(k-3) = 0. Survivors
are register-exchange, 16 bits per state. The state index is 4 a(k-1) + 2 a(k-2) + a(k-3). The best state after the
ACS is the minimum metric, found in a tree: states 2i and 2i+1, then the winners of 0-1 and 2-3 and of 4-5 and 6-7,
then the two halves, each compare modulo 2^12 with a tie going to the lower index. The best path of each track is
stored as a 19-bit vector with a(k) in bit 0, a(k-1) and a(k-2) in bits 1 and 2 and the best survivor above. The
timing loop reads it as its early decisions at the track's next symbol, and
bit 18 (a(k-18)) is the decided bit that goes to the sync control. The add-compare-select takes three stages: the adds,
the compares and the select. The select has a cycle of its own because its decision fans out to 28 flops of each
state spread over the survivor ring. A track's next symbol arrives 16 cycles after its last, long after both, so the
metrics and survivors need no bypass. At a track's start the path metrics, survivors, best path and previous sample
read as zero.

Sync control and byte path
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track walks OFF, ACQUIRE, SEARCH and DATA. It is OFF while disabled and enters ACQUIRE on the enable. Every full
slot of an enabled track brings one decided bit and the weak flag of its symbol, where a symbol is weak when
:math:`|z|` is below 8 times the BLOCK weak level. A counter per track counts symbols in ACQUIRE and SEARCH, and in DATA
it holds the bit's place in the block (bits 2:0 the bit, 4:3 the byte in the word, 14:5 the word). The rules for one
symbol are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Symbol
   * - ACQUIRE
     - If counter + 1 >= ACQ.length, go to SEARCH with the counter at 0, otherwise count. The first ACQUIRE after the
       enable ends acquisition mode here.
   * - SEARCH
     - In this order: a dropout is a loss. A match of the last 16 bits, this one included, with SYNC.mark (bit 15 of
       the mark is its first bit on tape) within SYNC.tolerance bit errors goes to DATA with the counter at 0, and
       byte 0 starts with the next bit. If counter + 1 >= ACQ.search, the search is a loss. Otherwise count.
   * - DATA
     - A dropout is a loss. Otherwise the bit is shifted into the byte, MSB first, and every 8th bit writes the byte.
       At a byte whose count in the block + 1 >= 4 x BLOCK.length, go to SEARCH with the counter at 0.
   * - loss
     - Go to ACQUIRE with the counter and weak run at 0, count the loss in the lost count (saturating at 255), set
       the sticky flag and restart the timing loop's compensation.

The mark window is a 16-bit shift register that takes the bit of every full slot in every state, so a mark can match
in the first SEARCH symbol. Only a disable clears it. The weak run counts consecutive weak symbols in every state,
saturates at 255 and is cleared by a symbol that is not weak and on entry to ACQUIRE. A dropout is a weak symbol in
SEARCH or DATA that brings the run to BLOCK.dropout or past it, and a BLOCK.dropout of 0 turns dropouts off. A
dropout has priority over a mark match and over the byte, and its bit is discarded.

The byte buffer is kept in whole words. Byte i of a word goes to byte address {track, word pointer, i}, and the word
pointer that the byte output sees moves only when byte 3 is written. A word whose first byte finds the track's 16 words
unread is dropped whole and sets the sticky byte overflow flag, and each word read out belongs to one block. Bytes of a
word left incomplete by a loss of sync are not published, because the word pointer has not moved past them and the
next block overwrites them.
Each of a track's 16 word slots has a first-word bit, written when the word's first byte opens the slot, and the byte
output passes it on as ``fmt_first``.

``rch_byte_out`` serves tracks that have a complete unread word in round robin. It reads the 4 bytes one per cycle,
assembles the word with byte 0 in bits 7:0 and pushes it into a 2-entry queue, and it starts a word only when the queue
has room. ``rch_fmt_port`` takes the words of both engines in round robin and keeps a skid register, so that
``fmt_ready`` reaches only flop enables. The stream needs one word in 16 cycles at full throughput.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 20 18

   * - Memory
     - Macro
     - Port 0 (write)
     - Port 1 (read)
     - Address
   * - sample buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``rch_intake``, ungated clock
     - ``rch_sample_read``, gated clock
     - {track, word[4:0]}
   * - loop history
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``rch_timing_loop``, gated clock
     - ``rch_timing_loop``, gated clock
     - {track, entry[3:0]}
   * - byte buffer
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``rch_sync_ctrl``, gated clock
     - ``rch_byte_out``, ungated clock
     - {track, word[3:0], byte[1:0]}

Each engine has one of each. Port 0 only writes and port 1 only reads, and both clock pins are branches of clk_rc.
Inputs are registered on the rising edge, a write takes place at the falling edge and read data is valid after the
falling edge, where it is registered at the next rising edge with no logic in front. The design does not depend on what a
read returns when it meets a write to the same word in the same cycle. Our simulation models return the old word, and
the pointer rules below keep that case from happening in all three memories.

Sample buffer
   Each track has a 32-word ring. The intake registers each beat on entry, since the AFE port lies at the west edge far
   from the engine, and in the next cycle writes it at its write pointer only while the ring holds fewer than 32
   words counted from w0, the oldest word that the track's position still needs. Otherwise the beat is dropped and the
   sticky overflow flag is set. The count that the sample read sees follows the pointer one cycle late, at the edge at
   which the macro captures the write. The reader therefore addresses only words whose write has been captured, and
   the writer never reaches w0 or w1.

Loop history
   Each track has 16 entries indexed by a write counter per track. Port 1 reads entry k - N in cycle 10 and port 0 writes
   entry k in cycle 12. With N from 1 to 15 the two cannot be the same word, and other tracks use other addresses.

Byte buffer
   Each track has 16 words of 4 bytes. The sync control writes into the word at its word pointer, which the byte output
   does not read until the pointer has moved past it. A word is dropped when the pointer is 16 words ahead of the read
   pointer, so the writer never enters the word being read.

Registers and the configuration bridge
--------------------------------------

``rch_axi_regs`` is the AXI4-Lite slave on aclk. It answers the ID register itself and passes all other accesses
through ``rch_cfg_bridge`` into clk_rc, where ``rch_top_regs`` and the ``rch_engine_regs`` of both engines decode it.
The engines lie up to a millimetre from the bridge, and a wire that long takes most of a cycle at the slow corner. Each
engine therefore copies the request into flops of its own, performs the access in the next cycle and answers from a
register one cycle later, and the bridge takes the read data and error two cycles after it raised the access. The
per-track configuration flops sit in the engine that owns the track, on its ungated clock, so they can be
written and read back while the track is disabled (DR-02).

The bridge is a four-phase handshake. The aclk side raises a request level and the clk_rc side answers with an
acknowledge level, and each level crosses through an ``rch_sync`` pair. A transfer's payload is held in registers with
no reset (address, write data, strobes and direction on the aclk side, read data and error on the clk_rc side). They
are loaded only when a new transfer starts, after the other side has been seen idle. A reset of one side therefore
cannot corrupt a transfer that the other side is still applying (R2-3). Each side's synchronizer of the other side's level
resets to the busy value, so no transfer starts or replays until the other side has been seen idle (DR-08).

The clk_rc side also drives a ready flag. ``rst_n`` clears it, and it is set once the clk_rc side has seen the request
low. The flag crosses to aclk through a synchronizer of its own, which resets to 0. While the aclk side sees it low, a new
access is refused and one in flight is ended, both with SLVERR and without a request being raised, so neither side
waits for the other after a reset at either rate (R2-2). The visible rules, the reset values and the recommended
settings are in :doc:`interface`.

The crossings carry levels only. Each level needs at least two destination cycles to pass, and the payload is stable
for that time, so the payload paths are bounded by ``set_max_delay -ignore_clock_latency`` of 12.0 ns with no hold
check. The same bound covers ``rate_legacy``, ``rst_n`` and ``aresetn``, which enter through synchronizers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - Clock
     - Period
     - Source
     - Setup uncertainty
     - Hold uncertainty
   * - clk_hi
     - 12.0 ns
     - controller PLL, full rate
     - 0.36 ns
     - 0.05 ns
   * - clk_lo
     - 18.0 ns
     - second PLL output, legacy rate, asynchronous to clk_hi
     - 0.54 ns
     - 0.05 ns
   * - aclk
     - 24.0 ns
     - clk_hi halved in the controller
     - 0.8 ns
     - 0.05 ns
   * - scan_clk
     - 40.0 ns
     - test pin
     - 1.2 ns
     - 0.05 ns

clk_hi and clk_lo meet in ``u_rate_mux``, whose output goes through ``u_rc_scan_mux`` to become clk_rc, and through
each engine's ``u_scan_mux`` to become that engine's gated clock. aclk goes through ``u_aclk_scan_mux`` to become the
internal aclk tree. clk_rc is a net, not a clock of its own. All modes
define the four clocks, because the mux flops run on their input clocks in each mode, and no clock is generated on a mux
output. The mode is chosen by case analysis on the Q pins of the muxes' falling-edge enable flops and on ``test_mode``
and ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Mode
     - clk_rc
     - aclk tree
     - Case analysis
   * - full
     - clk_hi
     - aclk
     - ``u_rate_mux`` side a on, side b off. All four scan muxes side a on, side b off.
   * - legacy
     - clk_lo
     - aclk
     - ``u_rate_mux`` side a off, side b on. All four scan muxes side a on, side b off.
   * - shift
     - scan_clk
     - scan_clk
     - All four scan muxes side a off, side b on. ``test_mode`` = 1 and ``scan_en`` = 1.

Glitch-free clock mux
~~~~~~~~~~~~~~~~~~~~~

``rch_clock_mux`` has two clock inputs, an asynchronous select, an asynchronous active-high clear for each side and a
run input for side a. A side wants the output when the select points to it and the other side's enable is low, and
side a also needs ``run_a`` high. A kit flop on the side's rising
edge samples that condition, and a second kit flop on its falling edge gives the side's enable. An enable therefore
changes only while its own clock is low, and the output, built as a NAND-NAND of kit cells, shows only whole high
phases of the selected clock. The shortest clk_rc phase is half a clk_hi period, 6.0 ns. The flops and gates are kit
cells with fixed instance names (``u_en_a_rise``, ``u_en_a_fall``, ``u_en_b_rise``, ``u_en_b_fall``, ``u_gate_a``,
``u_gate_b``, ``u_out``), so that the constraints can name their pins.

``run_a`` is tied high in the three muxes at the roots. In an engine's copy it carries the engine enable, which makes
the mux the engine's clock gate (see Engine clock gates).

A switch first stops the old side. Its rising-edge flop samples the select within one old-clock cycle, plus one more
if the sample resolves late, and the falling-edge flop follows half a cycle later. The new side then samples within one
new-clock cycle, again plus one if it resolves late, enables half a cycle later and gives its first rising edge after
another half cycle. By this count clk_rc pauses for at most 84 ns (switching from clk_lo to clk_hi or back), which is
4.7 clk_lo cycles against the 8 allowed. The datapath simply pauses with the clock. The rate-switch
simulation measures the pause and the shortest phase over 200 switches each way.

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 14 14 14

   * - Instance
     - Side a
     - Side b
     - Run a
     - Clear a
     - Clear b
   * - ``u_rate_mux``
     - clk_hi
     - clk_lo (``rate_legacy``)
     - 1
     - ``~rst_n``
     - ``~rst_n``
   * - ``u_rc_scan_mux``
     - rate mux output
     - scan_clk (``test_mode``)
     - 1
     - ``test_mode``
     - ``~test_mode``
   * - ``u_aclk_scan_mux``
     - aclk
     - scan_clk (``test_mode``)
     - 1
     - ``test_mode``
     - ``~test_mode``
   * - ``u_engine0/u_scan_mux``, ``u_engine1/u_scan_mux``
     - rate mux output
     - scan_clk (``test_mode``)
     - engine's ``clock_on``
     - ``test_mode``
     - ``~test_mode``

``rst_n`` clears both sides of the rate mux, so clk_rc stops during the reset and starts on the clock that
``rate_legacy`` selects when ``rst_n`` rises. The datapath cannot restart on clk_hi at legacy rate (R2-1). ``rst_n``
reaches no scan mux. Each scan mux side is cleared by ``test_mode`` alone, because a functional clock may be
stopped on a tester and a reset during test must not drop shift pulses (R2-4). The rate mux's side b enable is
synchronized into clk_rc and read as STATUS.legacy_active. The rule that the controller follows around a switch is in
:doc:`interface`.

Engine clock gates
~~~~~~~~~~~~~~~~~~

Each engine has an ungated clock, which is clk_rc, and a gated clock. The gated clock drives the processing pipeline
from the sample read to the sync control, with the sample buffer's read port, both loop history ports and the byte
buffer's write port. The ungated clock drives the intake with the sample buffer's write port, the engine registers,
the sync control's sticky flags, the byte output and the byte buffer's read port, so configuration writes and queued
words never wait on the gate (DR-02).

The gate is the engine's own copy of the scan mux, ``u_scan_mux``. It takes the rate mux output and scan_clk like
``u_rc_scan_mux`` does, and the engine enable drives its ``run_a``. The gated clock therefore passes one NAND-NAND
stage after the rate mux, in parallel with clk_rc, and no gate cell sits in series with the scan mux (DR-04). In test
mode side b passes scan_clk whatever the enable holds, so the gated flops shift and capture with the rest.

The enable (``clock_on``) is a register on clk_rc. It is high while any track of the engine is enabled and falls 32
cycles after the last one is disabled, so that the pipeline drains first and each unit sees its tracks disabled for two
rotations, which clears their ring entries. Out of reset the drain count starts full, so the gate is also open for the
first 32 cycles and the rings are cleared before it first closes.

Because the enable passes the mux's two flops, the gated clock gives its first edge on the second rate-clock edge after
``clock_on`` rises and its last edge on the first one after ``clock_on`` falls. That is one cycle later in each
direction than a latch gate. The pipeline gets one more cycle of drain, and a track enabled while the gate is shut
has its first read one cycle later, which the sample buffer's depth covers. STATUS still shows ``clock_on`` itself.

Resets
------

Both resets assert asynchronously and are released through ``rch_reset_sync``, two kit flops that release on the
second edge of their clock. In ``test_mode`` the synchronizer is bypassed, so that scan controls all asynchronous
resets.

``rst_n`` alone
   resets the whole clk_rc domain: both engines with their configuration and status, the global registers, the frequency
   combiner, the port registers and the clk_rc side of the bridge. It also stops clk_rc through the rate mux. The SRAM
   contents are not cleared, but all pointers and restart counts start again, so nothing written before the reset is
   read after it. The aclk side keeps running. It answers ID and ends all other accesses with SLVERR while the ready
   flag is low. A transfer in flight when ``rst_n`` asserts ends with SLVERR and is not applied later, because the
   clk_rc side waits to see the request low before it accepts another. Only a transfer whose acknowledge had already
   crossed ends with OKAY, and its register is then reset with the rest.

``aresetn`` alone
   resets the AXI slave and the aclk side of the bridge, including the ``irq`` synchronizer. The datapath keeps running
   with its configuration. A transfer in flight is applied intact or not at all, because the payload registers have no
   reset, and its response is lost. After the release no access is accepted until the bridge has been seen idle.

Power-up needs both. The visible timing after each reset is given in :doc:`interface`.

Scan
----

The block has full scan in 16 chains, stitched after placement by ``flow/scan_stitch.tcl``. Each flop becomes its
kit scan twin except the clock-mux flops (the engine gates' included) and the synchronizer stages (``u_stage1`` and ``u_stage2`` of ``rch_sync`` and
``rch_reset_sync``). Those stay plain, so that case analysis and the crossing checks still find them by name and scan
never drives a clock select. A chain that crosses between the clk_rc and aclk roots does so through a lockup latch.
An engine's gated flops count as the clk_rc root, because their mux takes the same scan_clk beside ``u_rc_scan_mux``,
so they share chains with the ungated flops without a latch.

In test mode the scan muxes put scan_clk on both roots and on both gated clocks, and the reset synchronizers are
bypassed. The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` open, and scan insertion
wires the chains to them. The scan ports are timed in shift with the tester's 16 ns. In full and legacy mode nothing
samples ``scan_in`` and nothing outside reads ``scan_out``, but the kit's scan flops still check their SCD pins, so both
keep the 12.0 ns bound of the static pins instead of a port budget.

A capture cycle drives both roots from one scan_clk edge, with no crossing exceptions in force, so a capture-mode hold
check (``test_mode`` = 1, ``scan_en`` = 0) is run at both corners and delay cells are added where it fails (R2-6). A
shift simulation runs all 16 chains, with an ``rst_n`` pulse between load and unload.

Floorplan
---------

The die is a 1.6:1 rectangle sized for 46% utilization of cells and macros over the core. Samples enter on the west
edge and the stream leaves on the east. Clocks, AXI4-Lite, resets, rate and scan pins sit at mid-south under the clock
spine.

::

    north +--------------------------------------------------------------------+
          | [sample buffer 0]      gap      [loop history 0]  [byte buffer 0]  |
          | engine 0: read, interp, gain, EQ -> timing loop -> Viterbi -> sync |
     west | AFE -> rch_afe_port      rch_freq_combine      rch_fmt_port -> fmt | east
          | engine 1: read, interp, gain, EQ -> timing loop -> Viterbi -> sync |
          | [sample buffer 1]  pins, muxes  [loop history 1]  [byte buffer 1]  |
    south +--------------------------------------------------------------------+

Engine 0's macros form a row along the north edge and engine 1's along the south edge. In each row the sample buffer is
at the west end, where samples enter, the byte buffer at the east end, where the stream leaves, and the loop history
60 um west of the byte buffer, east of the die's centre line near the timing loop. Each engine's data therefore flows
west to east along its band, and its logic lies between its row and the middle of the die. The gap between the sample
buffer and the loop history of the south row holds the mid-south pins, the clock muxes and the clock trunk (DR-05). The
north row uses the same x positions, so that the two engines time alike.

Port 1 (``dout1`` and most of ``addr1``) faces the logic, so the north macros are mirrored (MX) and the south macros
are in R0. Port 0 and some ``addr1`` pins lie on the other edges, so each macro keeps a channel of at least 45 um on
any edge that carries pins, the die edge included, and macros in a row stand at least 60 um apart (DR-10). A hard halo
of 5 um keeps cells off the macro edges, and soft blockages keep the channels to wiring while buffers can still
legalize into them. ``flow/floorplan.tcl`` finds the macros by query, sizes the outline from the netlist and places
them. It checks that every macro pin has an open access track.

Core size
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Macro
     - Size
     - Area
     - Two engines
   * - sample buffer
     - 683.1 x 416.54 um
     - 0.2845 mm2
     - 0.569 mm2
   * - loop history
     - 479.78 x 397.5 um
     - 0.1907 mm2
     - 0.381 mm2
   * - byte buffer
     - 455.3 x 446.46 um
     - 0.2033 mm2
     - 0.407 mm2
   * - total
     -
     -
     - 1.357 mm2

The cells were planned at 0.50 to 0.65 mm2, of which about 16,000 scan flops at 26 um2 take 0.42 mm2. For a cell
area A the core at 46% is (1.357 + A) / 0.46, so the planned range gives 4.04 to 4.36 mm2, a core of about
2542 x 1589 um to 2642 x 1651 um at 1.6:1. The first synthesis has about twice the planned cell count (see Size), so
the outline is expected to come out larger.

The row must fit its macros, channels and gap. Its width is 45 + 683.1 + g + 479.78 + 60 + 455.3 + 45 um, so the gap
g is the core width W less 1768.2 um. The gap must be at least 780 um and hold the die's centre line (DR-05), which
needs W of at least 2548 um and thus at least 0.51 mm2 of cells. The centre line lies W/2 from the core's west edge,
and the gap runs from 728.1 um to W - 1040.1 um, so the centre line is inside the gap whenever W exceeds 2080 um. At
the smallest gap it is 546 um from the sample buffer and 234 um from the loop history, and the 240 um pin region fits
around it. Beyond these two rules the gap's width follows the outline, which follows the netlist.
``flow/floorplan.tcl`` warns and ``scripts/check_floorplan.py`` fails when either rule is broken, and the placed
outline is recorded with its run in runs/.

Vertically, each row takes 45 um of edge channel, the tallest macro (446.46 um) and 45 um of channel toward the logic,
536.5 um in all. Two rows leave the core height less 1073 um between them for the logic (516 to 578 um over the
planned range), which also fills each row's gap. The
die adds a margin of 12 sites (5.52 um) on the west and east and at least 2 rows (5.44 um) on the north and south for
the pins.

The macros' pins also need the global router's grid of 6.9 um cells to meet their edges well. Each south macro's top
edge sits 0.8 um above a cell boundary, which routed where edges 2.5 and 3.6 um above one overflowed. The die height is
rounded up to a whole number of cells, the north and south margins sharing the difference, and each north macro's
bottom edge sits 0.8 um below a cell boundary, where the south row mirrored about the die's centre would put it. Both
rows then meet the grid alike, and each keeps its channel to its own core edge, since the rows snap the core a little
off the die's centre. The first global route, whose north row
was snapped on its own, overflowed only along the north macros' die-side edge (run 06).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``afe_*``
     - 38
     - within 80 um of the centre line
   * - east
     - ``fmt_*``
     - 40
     - within 80 um of the centre line
   * - south, centre
     - ``aclk``, ``clk_hi``, ``clk_lo``, ``scan_clk``
     - 4
     - on met2 at -4, -1, +1 and +4 tracks from the die's vertical axis
   * - south
     - ``s_axi_*``, ``irq``, ``scan_*``, ``test_mode``, ``rst_n``, ``aresetn``, ``rate_legacy``
     - 150
     - within 120 um of the die's vertical axis

150 pins at 1.38 um take 207 um, inside the 240 um region, and the region lies inside the gap for all core sizes above.
clk_hi and clk_lo sit two tracks apart, so that their nets to the rate mux are alike. Signals route on met1 to met4,
and met5 carries power only.

Clock insertion
---------------

The insertion cap is 3.2 ns at ss with the late derate, from each clock pin (clk_hi, clk_lo, aclk, scan_clk) to every
one of its sinks, SRAM clock pins included, in all three modes.

Every clk_rc sink sees the same chain. The clock pin drives a ``clkbuf_16``, which feeds the rate mux (``nand2_8``
gates and output). The rate mux feeds three copies of the scan mux (``nand2_4`` gates, ``nand2_8`` output), one for
the free clk_rc and one for each engine, which also carries the engine's clock gate (DR-04). Below each scan mux is an
H-tree of five levels and 32 taps (see Clock tree build). Its stages are single ``clkinv_16``, each on a net of its
own. Two root inverters sit beside the mux, one for each half of the tree. The nodes of levels 1 and 3 have one
inverter for each branch below them, and each tap has one for about nine ``clkbuf_16`` leaves.

The table follows the latest clk_rc sink, which is in engine 0. All figures are late (derate 1.05 included), at ss,
for clk_hi rising in full mode, and ``make clock-budget`` prints them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 10 14 14 16

   * - Stage
     - Cells
     - Wire (um)
     - Load (fF)
     - Model, estimate (ns)
     - Timer, estimate (ns)
     - Model, routed (ns)
   * - clock port
     - ``buf_4`` drive
     - 17
     - 11.5
     - 0.051
     - 0.051
     - 0.051
   * - pin buffer
     - ``clkbuf_16``
     - 28
     - 27.1
     - 0.247
     - 0.246
     - 0.247
   * - rate mux gate
     - ``nand2_8``
     - 13
     - 20.4
     - 0.107
     - 0.104
     - 0.107
   * - rate mux output
     - ``nand2_8``
     - 76
     - 53.1
     - 0.176
     - 0.191
     - 0.176
   * - scan mux gate
     - ``nand2_4``
     - 11
     - 20.0
     - 0.164
     - 0.164
     - 0.164
   * - scan mux output
     - ``nand2_8``
     - 18
     - 85.5
     - 0.255
     - 0.359
     - 0.255
   * - root stage
     - ``clkinv_16``
     - 1667
     - 440.0
     - 0.563
     - 0.526
     - 0.436
   * - level-1 stage
     - ``clkinv_16``
     - 645
     - 302.0
     - 0.495
     - 0.492
     - 0.400
   * - level-3 stage
     - ``clkinv_16``
     - 264
     - 220.2
     - 0.369
     - 0.343
     - 0.327
   * - tap
     - ``clkinv_16``, 9 leaves
     - 572
     - 194.1
     - 0.297
     - 0.290
     - 0.287
   * - leaf
     - ``clkbuf_16``, 21 flops
     - 289
     - 99.6
     - 0.399
     - 0.399
     - 0.397
   * - total
     -
     -
     -
     - 3.123
     - 3.168
     - 2.847

The wire is the Steiner length of the stage's net as the placement estimate builds it, and the load is that wire on
the platform's met3 clock RC with the pin loads. The estimate is of the trees of commit ``a90fd0a`` on that commit's
own placement, before timing repair. The routed column puts the root and level nets on met4 at double width and
leaves every other net as estimated. The three trees end as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Tree
     - Sinks
     - Timer, latest (ns)
     - Timer, median (ns)
     - Model, estimate (ns)
     - Model, routed (ns)
   * - free clk_rc
     - 4,021
     - 3.107
     - 2.820
     - 3.180
     - 2.901
   * - engine 0
     - 11,397
     - 3.168
     - 3.049
     - 3.123
     - 2.847
   * - engine 1
     - 11,395
     - 3.133
     - 2.940
     - 3.105
     - 2.856

At the placement estimate the tree meets the cap with little to spare. The timer puts the latest sink at 3.17 ns and
the model gives at most 3.18 ns (the free tree's far path), 0.02 to 0.03 ns under the cap. The earliest clk_rc sink is
engine 1's loop-history clock pin at 2.71 ns, so every clk_rc sink lies within 0.46 ns. Routed, the model gives
2.90 ns at most, 0.30 ns under the cap. Taking the model's gain from estimate to routed (0.25 to 0.28 ns) from the
timer's figures gives 2.83 to 2.89 ns. The routed extraction decides. If the tree misses there, the cap stays listed
with its figure and the stage that limits it.

Engine 0's root stage limits the tree. Its net runs 1,667 um from the mux to its level-1 node and carries 440 fF, close
to the 0.45 pF that one inverter is allowed. It is the largest stage in the timer (0.53 ns) and hands the level-1
inverters the highest slew of any stage input (0.48 ns). Routed, it is still the largest stage (0.44 ns).

Model and timer agree within 0.05 ns at every stage but one, and the slews that the timer reads at the stage inputs are
within about 0.03 ns of the model's. The root and level stages run up to 0.05 ns under the model in the timer. Their
nets hold up to 1.7 mm of met3 at minimum width, and the timer's effective capacitance shields the far part of it from
the driver, while the model charges the driver with all of it.

The exception is the engines' scan-mux output, which takes 0.36 ns in the timer against 0.26 ns in the model. Each
engine's enable flop (``u_en_a_fall``, a ``dfrtn_1``) is placed with its mux at mid-south but still drives the mux's
other half in the engine, so its net reaches the mux gate with 2.2 to 2.4 ns of slew before repair. The timer gives
the gate's output the worse slew of its two inputs, 0.32 ns instead of 0.11 ns, although case analysis holds the
enable. The free clk_rc mux has a short enable net and agrees with the model. These nets are buffered with the long
nets after global routing (see Long nets and slew margins), and the 0.10 ns is expected to go with them.

The worst slew that the timer reads at each kind of tree input is given below. Every one is under the 0.5 ns limit at
ss, and routed, the model puts engine 0's level-1 inputs at 0.36 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Input
     - free clk_rc (ns)
     - engine 0 (ns)
     - engine 1 (ns)
   * - root stage
     - 0.243
     - 0.248
     - 0.249
   * - level-1 stage
     - 0.463
     - 0.478
     - 0.411
   * - level-3 stage
     - 0.433
     - 0.327
     - 0.344
   * - tap, flop and SRAM
     - 0.350
     - 0.285
     - 0.321
   * - leaf, flop and SRAM
     - 0.278
     - 0.214
     - 0.276
   * - sink
     - 0.183
     - 0.175
     - 0.199

Cell delay and output slew are read from the NLDM tables of the kit's ss Liberty with bilinear interpolation in input
slew and load, and each stage's output slew feeds the next. Every stage sees the whole capacitance of its net, with no
resistive shielding. A root or level net is taken as a trunk to the next node without a stage and two equal branches
from there, whose lengths are fitted to the net's Steiner length and to its reach to the farthest load. A root net
ends on a single node, so its branches come out near zero. Tap and leaf nets take their load spread evenly along their
reach. The wire adds its Elmore delay, and the slew at the far end is the driver's slew and the wire's 20-80% step
response (ln 4 times the Elmore delay) added in quadrature.

``scripts/clock_tree_geometry.tcl`` follows each tree's latest sink back to its clock pin in a session set up like the
insertion script's (full mode, placement estimate). It writes the wire, loads, arrivals and slews of every stage, and
the worst slew at the inputs of each kind of tree cell. ``make clock-budget TREE_ODB=<database>`` runs it on a
database with built trees and compares the model with it. Without ``TREE_ODB`` the script uses the far paths above.
It stops on a net with more than one driver, which the timer would misjudge (see Clock tree build), and fails when the
routed far path is over the cap.

The estimate puts every clock net on the platform's met3 clock RC, 1.567e-4 kohm/um and 2.150e-4 pF/um. The
platform's met4 RC is 1.567e-4 kohm/um and 1.48128e-4 pF/um at the minimum width of 0.3 um. At 0.6 um the resistance
halves to 7.8e-5 kohm/um, and the capacitance gains only the area term of the tech LEF (8.4e-6 pF/um2 times the extra
0.3 um), which gives 1.507e-4 pF/um. The double spacing would also lower the coupling to neighbours, about half of the
total, but we leave that out, so the routed wire capacitance is an upper bound. Run 11 measured 4.47 ns routed to the
same corner of the die with the flow's tree builder.

Pin buffer and muxes. Sized for the two root inverters (77 fF of pins), the chain from the pin to the root's input is
fastest with a ``clkbuf_16`` pin buffer, ``nand2_8`` in the rate mux, and a ``nand2_4`` gate with a ``nand2_8``
output in the scan mux. In the model that takes 0.95 ns to the root's input, with 0.24 ns of slew there, against
1.11 ns and 0.39 ns for run 11's ``clkbuf_8``, ``nand2_2`` and ``nand2_4``. The kit has no ``clkbuf_12``.

Leaves. A leaf of 25 flops in a 50 x 50 um patch carries 250 um of wire and 25 clock pins of 2.35 fF (``sdfrtp_2``,
the largest of the common flops). In the model it hangs on a tap inverter that drives nine leaves over half of an
engine tap's area (406 um of wire, 154 fF) from 0.4 ns of input slew. The leaf slew at tt decides the leaf size:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Leaf
     - Delay at ss (ns)
     - Slew at ss (ns)
     - Slew at tt (ns)
   * - ``clkbuf_16``, 25 flops
     - 0.390
     - 0.198
     - 0.132
   * - ``clkbuf_8``, 25 flops
     - 0.473
     - 0.311
     - 0.205

A ``clkbuf_16`` with 25 of the heaviest flops stays under the 150 ps limit and meets 120 ps with up to 21 of them.
``clkbuf_8`` leaves break the limit. The tree script fills leaves to at most 22 sinks within 300 um, which for the
usual mix of lighter flops (``sdfxtp_1`` at 1.66 fF) is less load than 21 heavy ones. At the estimate no clk_rc sink
reads more than 0.20 ns at ss.

SRAM clock pins. Each SRAM clock pin (6.89 fF in the kit's Liberty) has its own ``clkbuf_16`` at the pin, behind a tap
inverter of its own, so a far pin lengthens only its own net and loads no flop leaf. In the model a pin 100 um from
its tap is clocked 0.28 ns before a flop leaf of 22 sinks under the same tap, and a pin 1,100 um away at the same
time. At the estimate the SRAM clock pins arrive from 2.71 to 3.02 ns, and the earliest is 0.46 ns ahead of the
latest flop.

Full-rate and legacy insertion differ only between the clk_hi and clk_lo pins and the rate mux, so the port registers
see the same tree at both rates. The 0.25 ns allowed between the two covers only the two pin nets and the two input
gates of the rate mux, which are built alike. Skew is held to 0.6 ns in clk_rc and aclk. Our insertion script
measures insertion per clock pin and mode, skew at the port registers and the full-to-legacy difference, and the
figures are kept in runs/.

Clock tree build
~~~~~~~~~~~~~~~~

The clk_rc trees are built by ``flow/clock_tree.tcl`` after clock tree synthesis, and the flow's tree builder grows
only the aclk tree.

Each clock pin drives its pin buffer, which drives the mux gate and the mux flops, so no logic hangs on a pin. clk_hi
and clk_lo get the same cell. The pin buffers, the rate mux, the three clk_rc scan-mux copies and the aclk scan mux
are placed in rows just north of the clock pins (``flow/clock_roots.tcl``), with the sizes of Clock insertion. clk_rc
therefore has three roots (the free clk_rc and the two engine clocks), and aclk has one.

The sinks of a tree, its flops and the SRAM clock pins that it clocks, are split by location into tap groups by
recursive median bisection, each cut across the longer side of its group. The depth is set by the largest tree at
about 400 sinks a tap, and every tree gets it, so the three trees have the same stages. Each has five levels and 32
taps, with about 356 sinks a tap in the engines and 126 in the free tree. Each internal node of this H-tree is placed
between its two halves where the wire to the farthest tap is the same either way, and then moved off any macro and its
12 um channel, so the taps are at equal wire distance from the root as far as the macros allow. The far taps are 2.2
to 2.5 mm from the roots.

A stage is one ``clkinv_16`` for each branch below its node, each on a net of its own. The first build of this tree
put three ``clkinv_16`` in parallel on one net at every stage, and OpenSTA timed such a net as if one of them drove
it. The slews it read at the stage inputs (0.62 to 0.88 ns) matched the model's for one inverter on the whole net to
within 0.05 ns, and were two to three times what the three give together (0.23 to 0.32 ns). With two of engine 0's
three root inverters disconnected, the slew at the level-1 inputs read 0.765 ns against 0.769 ns. Every stage after a
tree net therefore started from a slow input, and the latest sink read 3.33 ns at its placement estimate. With one
driver on each net the timer and the model agree, and the latest sink reads 3.17 ns.

Stages sit only at the levels that a small load model picks. It charges one ``clkinv_16`` 0.08 ns plus 0.75 ns a pF of
load (wire at 0.20 fF/um and 38 fF for each inverter it drives, two at each node), allows at most 0.45 pF on one, and
keeps the least total with an even count of inversions from the mux to the leaves. It picked levels 1, 3 and 5 (the
taps) of 0 to 5 in every tree. The root inverters drive the trunk to their level-1 nodes. Each level-1 inverter drives
its branch through level 2 to two level-3 nodes, and each level-3 inverter drives through level 4 to two taps. A leaf's
path therefore holds four inversions (root, level 1, level 3, tap), with no repeaters between stages. The load model
only ranks the choices, and the budget in Clock insertion comes from the NLDM tables.

The 0.45 pF ceiling comes from the slew limit. In a chain of equal stages, one ``clkinv_16`` on a lumped load gives at
ss:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Load (pF)
     - Delay (ns)
     - Slew (ns)
   * - 0.20
     - 0.273
     - 0.222
   * - 0.30
     - 0.393
     - 0.331
   * - 0.40
     - 0.513
     - 0.441
   * - 0.45
     - 0.572
     - 0.495
   * - 0.50
     - 0.631
     - 0.548

Each tap cuts its group into ``clkbuf_16`` leaves of at most 22 sinks within 300 um, each placed at the centroid of
its sinks. The leaves are split by location among the tap's inverters, one for about nine leaves, so a tap of about 18
leaves has two, each on its own net. Every SRAM clock pin gets a ``clkbuf_16`` of its own at the pin, behind a tap
inverter of its own. On the placement of commit ``a90fd0a`` the trees hold 1,590 cells. The free tree and the two
engine trees have 38, 64 and 67 tap inverters and 224, 545 and 562 leaves, and each has 4 SRAM leaves.

The root, level and SRAM tap nets carry a rule of double width and spacing (0.6 um) on met3 and met4, which halves
their resistance and keeps signal wires off their sides. Tap and leaf nets are routed as ordinary clock nets.

The three clk_rc trees are trimmed to one latency at their scan-mux outputs (``flow/clock_trim.tcl``), so the clk_rc
skew and the full-against-legacy balance hold by construction. Each tree's latest sink is measured from its mux, and a
tree more than 0.2 ns ahead of the latest gets a chain of delay cells between its mux and its root inverters. The
chain ends in a ``clkbuf_16``, because the two root inverters (77 fF) would slow a delay cell far past its nominal
delay. On the placement of commit ``a90fd0a`` the sinks came 1.72 to 2.09, 1.74 to 2.05 and 1.59 to 2.02 ns after the
free and the two engine muxes, so the latest sinks were inside the window and no delay cell was placed.

The aclk tree is small and stays near mid-south. It is not delayed to match clk_rc, because delay cells speed up
about 2.8 times from ss to ff while the tree speeds up only about 2.2 times, so an aclk matched at ss arrives early at
ff. In scan capture one scan_clk edge reaches both roots, and the aclk-to-clk_rc paths get their hold delay on the
data path instead. That costs nothing in full and legacy, where those paths have a 12 ns maximum delay. Capture hold
is checked at ss and ff (R2-6).

Long nets and slew margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Long nets were meant to be buffered at 500 um before routing, with repair keeping margins of 30% on slew and
capacitance. The extraction of the last routed layout read up to 0.79 ns of slew on a few nets with antenna diodes,
where the placement estimate had seen 0.5 ns. Placement sees neither the diodes nor the route's detour, and the length
and the margins were to cover both. Neither is in the flow as built, for the reasons below, and the ECO stage, which
repairs slew to 0.45 ns on sign-off's extraction, is the only margin.

``repair_design`` on placement parasitics after the clock trees stopped with signal 11 four times, in the tree step's
session and in a session of its own just before global routing, with and without ``-max_wire_length 500``, while a
session with the slow corner alone ran through on the same trees. On global-route parasitics a margin made the repair
far too slow for this design. With 30% in the flow's own repair it had done 4,000 of 84,000 nets in 3.5 minutes, and
with 20% in the hook it had not passed its first thousand in eight minutes. Without a margin, all of them took 8
minutes. The global-route step therefore runs as follows. The flow repairs slew without a margin, repairs timing,
repairs antennas (each round tries layer jumpers before diodes) and estimates the parasitics again. The hook
(``flow/post_global_route.tcl``) then repairs slew again with the diodes in place, routes the changed nets
incrementally, and repairs antennas a second time with a 30% margin on the ratio, which covers the SRAM pins' added gate
area. Clock nets are not touched by ``repair_design``.

We take the routed form of a net at ss on the platform's average of met2 and met3 (5.25e-4 kohm/um and 1.756e-4
pF/um), with a ``buf_1`` input at the far end, four ``diode_2`` (0.98 fF each), 20% of detour and 0.3 ns at the
driver's input, and find the longest wire that keeps the slew under 0.5 ns and the load under the pin's
max_capacitance:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Driver
     - Longest wire (um)
     - Routed slew (ns)
     - Placed slew (ns)
     - Routed load (fF)
   * - ``buf_1``
     - 90
     - 0.477
     - 0.348
     - 24.9
   * - ``inv_1``
     - 150
     - 0.476
     - 0.370
     - 37.6
   * - ``nand2_1``
     - 110
     - 0.482
     - 0.365
     - 29.2
   * - ``dfxtp_1`` (Q)
     - 120
     - 0.471
     - 0.356
     - 31.3
   * - ``buf_2``
     - 270
     - 0.489
     - 0.389
     - 62.9
   * - ``buf_4``
     - 510
     - 0.499
     - 0.407
     - 113.5

The length would come from ``buf_4``, 510 um rounded down to 500 um, so that a piece of a long net driven by a
``buf_4`` stays within the limit after routing with its diodes. The weak drivers would need 90 to 270 um, which would
put a buffer on many nets, and their nets were to be left to the slew margin. At each driver's longest wire the net as
placed reads up to 27% less slew and 28% less load than as routed, which is where the 30% margin came from. As built,
the routed extraction decides and the ECO stage repairs what it reads over 0.45 ns.

The ECO stage's own routing adds antenna diodes after its slew repair, and on run 15 that left 29 pins over 0.5 ns at
ss and one antenna net, most of them on SRAM input nets. A repair pass after the ECO round (``flow/eco_fix.tcl``)
therefore reads sign-off's extraction of the round's layout once more. Each SRAM input net with diodes, or with its pin
over 0.4 ns, loses its diodes and gets a ``buf_16`` at the pin, whose input has 25 times the SRAM pin's gate area. Every
other net over 0.48 ns gets a stronger driver, or a buffer at its driver, and so does each net over 0.4 ns that
feeds a resized cell. Only the changed nets are routed again (runs/r16). The pass judges the nets it changes on a
placement estimate, and on run 16 two of them read 0.51 and 0.52 ns once routed. It therefore runs a second time on
sign-off's extraction of its first result, which found and mended the one such net left on run 17 (runs/r17).

Power and IR drop
-----------------

For IR analysis each SRAM counts as 8 mW, 48 mW for the six. The context flops alone, about 9,400 bits at 0.046 pJ a
cycle each, take 9,400 x 0.046 pJ x 83.33 MHz = 36 mW at full rate, so the logic is planned at 100 mW or more (DR-09).
148 mW at 1.8 V is 82 mA, and the grid is sized for 85 mA per rail. The first netlist's power on the sustained workload
replaces this estimate.

The limit is 3% static drop per rail, 54 mV. The block is one flat level, so the whole limit applies from its met5
supply pins down to the cells, and a chip-level grid above it must be budgeted separately.

The grid has met1 rails of 0.48 um on all rows, met4 straps of 1.6 um every 54.4 um and met5 straps of 3.2 um every
108.8 um, connected met1 to met4 and met4 to met5. Each SRAM's vccd1 and vssd1 ring is reached from met5 over the
macro, and each macro spans at least three met5 straps. Over a core of about 2600 x 1630 um, 85 mA is a current density
J of 2.0e-8 A/um2. A strap of width w and sheet resistance Rs, fed at both ends over a length L and carrying the band P
of one same-net pitch, drops J P Rs L^2 / (8 w) at its middle:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Layer
     - Width, pitch, length
     - Rs
     - Drop
   * - met5
     - 3.2 um, 108.8 um, 2600 um (fed at the west and east ends)
     - 0.0285 ohm/sq
     - 16 mV
   * - met4
     - 1.6 um, 54.4 um, 108.8 um between met5 straps
     - 0.047 ohm/sq
     - 0.05 mV
   * - met1
     - 0.48 um, 5.44 um, 54.4 um between met4 straps
     - 0.125 ohm/sq
     - 0.01 mV

The estimate is about 16 mV, under 1% of 1.8 V and a third of the limit. Early IR on the placed design and static IR
on the routed design are measured in runs/.

Size
----

The requirement estimates the block at about 37,000 placed instances, and the first plan's unit estimates came to
about 40,000 cells. ``EQ_TAPS`` is 4, the value within the accepted 4 to 8 that comes nearest that size. The block as
built is about twice as large. Synthesis gives 76,168 cells, run 12's routed layout held 91,520 cells besides its
taps and fill, and run 15's final layout holds 87,702 besides its 406,740 taps and fill cells. The planned size is therefore corrected to about 76,000 synthesized and 91,500
routed cells, and sizes are reported against these figures. The 37,000 stays in this document only as the
requirement's estimate. The ``cells`` setting of 74,000 remains a ceiling against runaway synthesis, since sign-off
bounds the synthesized count at 1.5 times it (DR-12).

The table below was made by ``scripts/unit_count.py`` from the synthesized netlist and the final layout of run 15,
and is remade on a final layout with:

.. code-block:: text

   openroad -python -exit scripts/unit_count.py build/flow/results/sky130hd/walvis_rch/base/1_2_yosys.v \
       build/flow/results/sky130hd/walvis_rch/eco/6_final.odb --out build/unit_count.rst

A unit is the first level of the instance path below the top, or below ``u_engine0`` and ``u_engine1``, and each
engine row adds up both engines. Logic counts the synthesized gates and tie cells, resized or not. Flops include the
three scan lockup latches. Clock counts every buffer and inverter on a clock net, with the tree builder's dummy loads.
Buffers are those added after synthesis on signal nets, 11,505 in run 15: repair and port buffering, the scan-enable
and reset fanout trees, hold buffers and the ECO stage's buffers. Run 12's split of them (9,862 by repair and port
buffering, 1,092 in the fanout trees, 191 for hold, 52 by the ECO stage) was not remade for run 15. The tree builder, the
fanout trees, port buffering, the ECO stage and antenna repair put their cells at the top of the hierarchy, so those
land in the last row, while the resizer's repair buffers mostly land in the unit whose net they buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 9 9 9

   * - Unit
     - Synthesized
     - Logic
     - Flops
     - Clock
     - Buffers
     - Diodes
     - Macros
     - Taps, fill
     - Routed
   * - engine ``u_intake``
     - 1,783
     - 1,107
     - 574
     - 0
     - 281
     - 0
     - 0
     - 0
     - 1,962
   * - engine ``u_sample_read``
     - 4,484
     - 1,879
     - 2,424
     - 0
     - 463
     - 0
     - 0
     - 0
     - 4,766
   * - engine ``u_interp``
     - 3,422
     - 3,070
     - 176
     - 0
     - 396
     - 0
     - 0
     - 0
     - 3,642
   * - engine ``u_gain``
     - 3,010
     - 2,194
     - 678
     - 0
     - 193
     - 0
     - 0
     - 0
     - 3,065
   * - engine ``u_equalizer``
     - 8,446
     - 6,616
     - 1,398
     - 0
     - 698
     - 0
     - 0
     - 0
     - 8,712
   * - engine ``u_timing_loop``
     - 11,015
     - 4,496
     - 6,106
     - 0
     - 1,038
     - 0
     - 0
     - 0
     - 11,640
   * - engine ``u_viterbi``
     - 18,726
     - 9,155
     - 8,808
     - 0
     - 1,608
     - 0
     - 0
     - 0
     - 19,571
   * - engine ``u_sync_ctrl``
     - 10,276
     - 6,232
     - 3,256
     - 0
     - 1,594
     - 0
     - 0
     - 0
     - 11,082
   * - engine ``u_byte_out``
     - 3,008
     - 2,394
     - 496
     - 0
     - 466
     - 0
     - 0
     - 0
     - 3,356
   * - engine ``u_engine_regs``
     - 8,327
     - 4,565
     - 1,976
     - 0
     - 1,331
     - 0
     - 0
     - 0
     - 7,872
   * - engine ``u_sample_buffer``
     - 10
     - 14
     - 0
     - 0
     - 317
     - 0
     - 2
     - 0
     - 333
   * - engine ``u_loop_history``
     - 10
     - 14
     - 0
     - 0
     - 263
     - 0
     - 2
     - 0
     - 279
   * - engine ``u_byte_buffer``
     - 10
     - 8
     - 0
     - 0
     - 85
     - 0
     - 2
     - 0
     - 95
   * - engine ``u_scan_mux``
     - 22
     - 14
     - 8
     - 0
     - 22
     - 0
     - 0
     - 0
     - 44
   * - engine, own cells
     - 130
     - 114
     - 14
     - 0
     - 400
     - 0
     - 0
     - 0
     - 528
   * - ``u_afe_port``
     - 44
     - 2
     - 38
     - 0
     - 8
     - 0
     - 0
     - 0
     - 48
   * - ``u_freq_combine``
     - 2,459
     - 1,628
     - 638
     - 0
     - 272
     - 0
     - 0
     - 0
     - 2,538
   * - ``u_fmt_port``
     - 294
     - 199
     - 79
     - 0
     - 21
     - 0
     - 0
     - 0
     - 299
   * - ``u_top_regs``
     - 216
     - 155
     - 48
     - 0
     - 78
     - 0
     - 0
     - 0
     - 281
   * - ``u_axi_regs``
     - 226
     - 132
     - 44
     - 0
     - 19
     - 0
     - 0
     - 0
     - 195
   * - ``u_cfg_bridge``
     - 189
     - 44
     - 139
     - 0
     - 120
     - 0
     - 0
     - 0
     - 303
   * - ``u_rate_mux``
     - 11
     - 8
     - 4
     - 0
     - 1
     - 0
     - 0
     - 0
     - 13
   * - ``u_rc_scan_mux``
     - 11
     - 8
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 12
   * - ``u_aclk_scan_mux``
     - 11
     - 8
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 12
   * - ``u_rc_reset_sync``
     - 4
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - ``u_a_reset_sync``
     - 4
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - top level (no unit)
     - 20
     - 2
     - 3
     - 1,610
     - 1,831
     - 3,600
     - 0
     - 406,740
     - 413,786
   * - total
     - 76,168
     - 44,062
     - 26,919
     - 1,610
     - 11,505
     - 3,600
     - 6
     - 406,740
     - 494,442

Most of the difference is in the function itself, not in what the flow adds:

* The flops come to 26,919 against the 16,000 or so scan flops of the first floorplan estimate. The track contexts
  are kept in flops, mostly as 16-deep rings, and the Viterbi detector alone holds 8,808 flops, most of them in its
  survivor and path-metric rings. The engine registers (``u_engine_regs``, 7,853 cells with 1,976 flops) had no
  estimate of their own.
* The logic is mapped for speed. Run 01 compared the mappings at 4 taps. The stock mapping gave 74,341 cells and missed
  12 ns at ss by 8.4 ns in every arithmetic unit, and the speed script without the kit's full-adder map met timing once
  the add-compare-select and the combiner were pipelined. The units that grew most against their estimate are, in
  synthesized cells of both engines, the timing loop (11,015 against 5,000), sync control (10,276 against 4,000) and
  the Viterbi detector (18,726 against 14,000).
* Synthesis also leaves about 5,000 buffers in the netlist, which the floorplan step removes (``REMOVE_ABC_BUFFERS``),
  so the routed block has 44,062 logic cells against 49,148 synthesized. In run 15, placement, the scripted clock
  trees and routing then add 1,610 clock cells, 11,505 buffers and 3,600 antenna diodes, 16,715 cells in all. Run
  12's stock tree had needed 5,509 clock cells, 1,862 of them dummy loads and 1,408 balance delay cells.

Cell counts in runs/ leave out taps and fill, which follow from the core area rather than the netlist.
