walvis-rch interface
====================

walvis-rch takes 8-bit ADC samples of 32 tape tracks on a valid-only bus from the analog front end (AFE), and sends the
detected data of every track to the formatter as 32-bit words on a valid/ready stream. Software configures and
monitors it through an AXI4-Lite slave with 32-bit data and a level interrupt. The AFE, the stream and the datapath run
on clk_rc, which is clk_hi at full rate and clk_lo at legacy rate. The register port and the interrupt run on aclk.
Tracks 0 to 15 belong to engine 0 and tracks 16 to 31 to engine 1. How the block works inside is in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_hi``
     - in
     - 1
     -
     - full-rate clock, 83.33 MHz (12.0 ns)
   * - ``clk_lo``
     - in
     - 1
     -
     - legacy clock, 55.56 MHz (18.0 ns), asynchronous to clk_hi
   * - ``aclk``
     - in
     - 1
     -
     - register clock, 41.67 MHz (24.0 ns), clk_hi halved in the controller
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 25 MHz (40.0 ns)
   * - ``rate_legacy``
     - in
     - 1
     - async
     - 1 selects clk_lo for clk_rc, 0 selects clk_hi
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk_rc domain, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - reset of the AXI slave and its side of the bridge, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - scan clocking on both clock roots and both gated engine clocks, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - scan chain outputs
   * - ``afe_valid``
     - in
     - 1
     - clk_rc
     - a beat is present
   * - ``afe_track``
     - in
     - 5
     - clk_rc
     - track of the beat, bit 4 selects the engine
   * - ``afe_data``
     - in
     - 32
     - clk_rc
     - four signed 8-bit samples, the oldest in bits 7:0
   * - ``fmt_valid``
     - out
     - 1
     - clk_rc
     - a word is offered
   * - ``fmt_ready``
     - in
     - 1
     - clk_rc
     - the formatter accepts the word
   * - ``fmt_first``
     - out
     - 1
     - clk_rc
     - the word is the first of a block
   * - ``fmt_track``
     - out
     - 5
     - clk_rc
     - track of the word
   * - ``fmt_data``
     - out
     - 32
     - clk_rc
     - four detected bytes, the first in bits 7:0
   * - ``s_axi_awaddr``
     - in
     - 12
     - aclk
     - write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - aclk
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - aclk
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - aclk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - aclk
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - aclk
     - read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - aclk
     - ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - aclk
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - aclk
     - read response handshake
   * - ``irq``
     - out
     - 1
     - aclk
     - level interrupt, the OR of the enabled interrupt status bits

Port timing
~~~~~~~~~~~

The external delays below are counted from the mean clock arrival at the block's registers, not from the clock pin.
The integration notes (Port budgets) give that arrival for each clock and corner. Minimum input and output delays are
0 ns. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF, clocks included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Full rate
     - Legacy rate
     - Scan shift
   * - ``afe_*`` (input delay)
     - 4.8 ns
     - 7.2 ns
     - 16.0 ns
   * - ``fmt_*`` (input and output delay)
     - 6.0 ns
     - 9.0 ns
     - 16.0 ns
   * - ``s_axi_*``, ``irq``
     - 11.0 ns
     - 11.0 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out``
     - 12.0 ns bound, not observed
     - 12.0 ns bound, not observed
     - 16.0 ns

Sample input
------------

The AFE bus has no ready. Every cycle of clk_rc with ``afe_valid`` high delivers one beat of four consecutive samples
of track ``afe_track``, and the next beat of that track carries the next four samples. Samples are signed 8-bit two's
complement. The block accepts 1.0 to 2.0 samples per symbol, set in the engine's STEP register, and at most clk_rc/16
symbols per second per track (5.21 Msymbol/s at full rate, 3.47 Msymbol/s at legacy rate). The bus carries one beat a
cycle for all 32 tracks together.

A beat for a track that is disabled is dropped without a flag. A beat for an enabled track is written into the track's
32-word sample ring unless the ring already holds 32 words counted from the oldest word that the track's read position
still needs. In that case the beat is dropped and the track's sample overflow flag (TSTATUS[8]) is set. Samples that
arrive slower than the symbol slots are simply waited for, without any flag.

Formatter stream
----------------

A word is transferred on a rising edge of clk_rc when ``fmt_valid`` and ``fmt_ready`` are both high. Once ``fmt_valid``
is high, ``fmt_first``, ``fmt_track`` and ``fmt_data`` stay stable until the word is transferred. ``fmt_ready`` may be
held low for any time, and the words then wait in the block's queues and byte buffers.

Each word carries four bytes of one track, with the first detected byte in bits 7:0. Within a byte the first detected
bit is bit 7. A block starts with the first bit after the sync mark and is BLOCK.length words long. The mark itself is
not sent. ``fmt_first`` is high on the word that starts a block. The words of one track come in order. Words of
different tracks interleave in round robin, first over the tracks of an engine that have a complete word and then over
the two engines.

Only whole words are sent. If sync is lost in the middle of a word, its bytes are discarded. When a track's 64-byte
buffer holds 16 unread words as a new word begins, that word is dropped whole and the track's byte overflow flag
(TSTATUS[9]) is set. If the dropped word is the first of a block, the rest of the block follows without a word marked
first. At full throughput the stream carries one word in 16 cycles.

Register access
---------------

The AXI4-Lite slave takes one access at a time. A write is accepted only when ``s_axi_awvalid`` and ``s_axi_wvalid``
are both high, and ``s_axi_awready`` and ``s_axi_wready`` are then high together for one cycle. When a read and a write
are both waiting, they alternate. After a write a waiting read goes first, after a read a waiting write, and after
``aresetn`` the write goes first. The response of an access is given before the next access is accepted.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. A write changes only the bytes whose strobe
is set. A write to a read-only register or field ends with OKAY and has no effect. An access to an address that maps no
register ends with SLVERR, and a read then returns 0. ID is answered on aclk. Every other register sits on clk_rc and is
reached through a four-phase bridge with two synchronizer crossings each way. An access therefore takes a few aclk and
clk_rc cycles and is slower at legacy rate. A testbench should not depend on the exact latency.

A write is applied in the clk_rc register before its response is given. Anything the write starts (a track start, a
new loop gain) can therefore be relied on once the response has arrived.

Register map
------------

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 15 10 13 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x57524348
     -
   * - 0x004
     - STATUS
     - RO
     - 0x00000006
     - [0] legacy_active, clk_lo drives clk_rc. [1] engine 0 clock on. [2] engine 1 clock on.
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [0] sync found, [1] sync lost, [2] sample overflow, [3] byte overflow
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables of the IRQ_STATUS bits
   * - 0x010
     - TRACK_ENABLE
     - RW
     - 0
     - bit t enables track t
   * - 0x014
     - COMBINE
     - RW
     - 0
     - [0] cross-track frequency combining on, [7:4] weight shift W
   * - 0x018
     - GLOBAL_FREQ
     - RO
     - 0
     - [15:0] global frequency estimate G, signed, 2^-16 sample per symbol

STATUS[2:1] read 1 for the first 32 cycles after reset, while the engines clear their track contexts, and with no track
enabled they read 0 from then on. An engine's bit is 1 while any of its tracks is enabled and for 32 cycles after the
last is disabled. STATUS[0] follows the rate mux through a two-stage synchronizer.

Engine registers
~~~~~~~~~~~~~~~~

Engine e has its registers at 0x100 + 0x80 e, so engine 0 at 0x100 and engine 1 at 0x180. Offsets 0x24 to 0x7C map no
register.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 13 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - STEP
     - RW
     - 0x00014000
     - [17:0] nominal samples per symbol, u2.16 (1.25 is 0x14000)
   * - 0x04
     - LOOP
     - RW
     - 0x00047293
     - [3:0] ka, proportional shift (3). [7:4] kb, integral shift (9). [11:8] ka_acq (2) and [15:12] kb_acq (7),
       used instead during the first ACQUIRE after the track is enabled. [19:16] N, loop delay 1 to 15 (4).
       [23:20] D, early-decision depth, 0 for the slicer or 1 to 8 (0).
   * - 0x08
     - GAIN
     - RW
     - 0x01000008
     - [3:0] kg, gain loop shift (8). [25:16] initial gain, u2.8 (0x100 is 1.0).
   * - 0x0C
     - PREDICT
     - RW
     - 0
     - [7:0] noise predictor coefficient p, signed Q0.7
   * - 0x10
     - SYNC
     - RW
     - 0x0001F35A
     - [15:0] sync mark (0xF35A), bit 15 of the mark is its first bit on tape. [17:16] tolerance in bit errors (1).
   * - 0x14
     - ACQ
     - RW
     - 0x01000080
     - [9:0] acquisition length in symbols (128). [25:16] search window in symbols (256). A value of 0 acts as 1.
   * - 0x18
     - BLOCK
     - RW
     - 0x00402010
     - [9:0] block length in words, 1 to 1023 (16), and 0 sends no words. [15:12] weak level L, a symbol with
       \|z\| < 8 L is weak (2).
       [23:16] dropout length in symbols, 0 turns dropout detection off (64).
   * - 0x1C
     - SYMBOLS
     - RO
     - 0
     - [31:0] full symbol slots of the engine's tracks, wraps
   * - 0x20
     - WORDS
     - RO
     - 0
     - [31:0] words the engine has passed to the formatter port, wraps

A write of N = 0 stores 1, and a write of D above 8 stores 8, so LOOP always reads back the values in use. WORDS counts
a word when it leaves the engine, and up to two words can still wait in the formatter port. SYMBOLS of both engines,
counted over a known time, gives the throughput.

Track registers
~~~~~~~~~~~~~~~

Track t has its registers at 0x400 + 0x20 t for t = 0 to 31. Offset 0x1C maps no register. The configuration registers
of a track can be written and read back whether or not the track is enabled.

.. list-table::
   :header-rows: 1
   :widths: 9 12 10 9 60

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - EQ0
     - RW
     - 0
     - [9:0] tap 0, [19:10] tap 1, [29:20] tap 2, each signed Q2.8
   * - 0x04
     - EQ1
     - RW
     - 0
     - [9:0] tap 3, [19:10] tap 4, [29:20] tap 5
   * - 0x08
     - EQ2
     - RW
     - 0
     - [9:0] tap 6, [19:10] tap 7
   * - 0x0C
     - WEIGHT
     - RW
     - 1
     - [3:0] combining weight w, 0 leaves the track out
   * - 0x10
     - TSTATUS
     - RO, W1C
     - 0
     - [2:0] sync state (RO): 0 OFF, 1 ACQUIRE, 2 SEARCH, 3 DATA. [8] sample overflow (W1C). [9] byte overflow (W1C).
       [10] sync lost (W1C). [23:16] lost-sync count (RO, saturates at 255).
   * - 0x14
     - FREQ
     - RO
     - 0
     - [15:0] the track's frequency integrator after its last full slot, signed, 2^-16 sample per symbol
   * - 0x18
     - BYTES
     - RO
     - 0
     - [15:0] bytes written to the track's byte buffer, wraps

Tap 0 weighs the newest sample, so EQ0 = 0x00000100 passes the signal through unchanged. Taps at or above the
``EQ_TAPS`` of the build (4) read 0 and ignore writes. BYTES counts every byte written, including those of a
word later discarded by a loss of sync, and not those of dropped words. The lost count, BYTES and FREQ keep their
values while a track is disabled and are cleared only by ``rst_n``.

Bits outside the listed fields read 0 and ignore writes, so FREQ and GLOBAL_FREQ read 0 in bits 31:16.

Recommended settings
~~~~~~~~~~~~~~~~~~~~

The reset values leave every equalizer tap at 0 and early decisions off, so software programs the engines and tracks
before it enables tracks. The bench cases are generated with the settings below, with which the reference model locks
and decodes every track of every case. Registers not listed keep their reset values.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Register
     - Value
     - Differs from reset in
   * - STEP
     - 0x00014000
     - nothing at 1.25 samples per symbol. STEP is round(65536 x samples per symbol), for example 0x00020000 at 2.0.
   * - LOOP
     - 0x00447293
     - D = 4
   * - GAIN
     - 0x01600008
     - initial gain 0x160 (1.375)
   * - PREDICT
     - 0x000000FA
     - p = -6/128
   * - ACQ
     - 0x02580080
     - search window of 600 symbols
   * - EQ0 of every track
     - 0x00000100
     - tap 0 = 1.0, the other taps stay 0
   * - COMBINE
     - 0x00000051
     - combining on with W = 5, when combining is used. With every WEIGHT at 1 and all 32 tracks in SEARCH or DATA,
       G is then the mean of the track integrators.

Interrupts
----------

IRQ_STATUS collects events from all 32 tracks, and ``irq`` is high while any bit is set in both IRQ_STATUS and
IRQ_ENABLE. The level is formed on clk_rc and reaches ``irq`` through a two-stage synchronizer on aclk. ``irq``
follows within 3 clk_rc and 3 aclk cycles of the clk_rc edge at which the event takes place (a sync state changes,
or a beat or word is dropped), and within 1 clk_rc and 3 aclk cycles of the edge at which a write to IRQ_STATUS or
IRQ_ENABLE is applied.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Event
     - Set when
   * - 0
     - sync found
     - any track finds its sync mark and enters DATA
   * - 1
     - sync lost
     - any track loses sync (search window run out or dropout) and returns to ACQUIRE
   * - 2
     - sample overflow
     - any track's TSTATUS[8] changes from 0 to 1
   * - 3
     - byte overflow
     - any track drops a word because its byte buffer is full

Bits 0, 1 and 3 are set by every event. Bit 2 is set only when a track's own flag rises, so software clears TSTATUS[8]
of the track as well as IRQ_STATUS[2] to see the next overflow of that track. Clearing IRQ_STATUS does not clear the
TSTATUS flags, nor the other way round.

Track start and stop
--------------------

Setting a bit of TRACK_ENABLE starts the track from clean state. Its sample ring is empty and the first beat after the
enable goes to the ring's first word. The read position is 1.0 sample, so the first symbol is interpolated at sample 1
of the first beat, with the gain at GAIN.initial, an empty equalizer delay line, zero phase and integrator, and zero
path metrics. The sync state goes from OFF to ACQUIRE. This first ACQUIRE locks onto the preamble with the
acquisition shifts of LOOP, and a later ACQUIRE after a loss of sync keeps the tracking settings. The first slot of the
track is empty because it fetches the first word, and each later slot is full as soon as its window has arrived.

Clearing the bit stops the track at once. Its beats are dropped without a flag, its slots go out empty, its sync state
becomes OFF and its unread words in the byte buffer are discarded. A word that is already being read out for the
stream when the track is disabled is still sent, and so are words already in the output queues. A track must stay
disabled for at least 32 clk_rc cycles before it is enabled again, so that its slots still in the pipeline have left
and every unit has cleared its state. Register writes through the bridge can come as close as about 13 clk_rc cycles,
so software waits, for example 1 us, which is enough at both rates. The TSTATUS flags stay set across a disable and a
new start until they are cleared by W1C or ``rst_n``.

Configuration changes while tracks run
--------------------------------------

Configuration registers can be written while tracks run. The table says when a write takes effect and which per-track
state it touches. "Next slot" means the first slot of each affected track whose use of the field starts after the
write has been applied.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Register
     - Takes effect
     - Per-track state
   * - EQ0 to EQ2
     - next slot of that track
     - none, the delay line is kept
   * - WEIGHT, COMBINE.W
     - next 32-cycle combining scan
     - none
   * - COMBINE.on
     - next slot of every track
     - none, the frequency term switches between the track's integrator and G, except in a track's first ACQUIRE,
       which keeps its integrator
   * - STEP, LOOP ka, kb, ka_acq, kb_acq, D
     - next slot of every track of the engine
     - none
   * - LOOP N, changed
     - next slot of every track of the engine
     - delay compensation restarts on every track of the engine (running sum and restart count cleared, start phase
       set to the current phase)
   * - LOOP written with N unchanged
     - as above for the other fields
     - no restart
   * - GAIN kg
     - next gain update
     - none
   * - GAIN initial
     - next start of each track
     - the gain of a running track is not reloaded
   * - PREDICT
     - next symbol, but symbols then in the detector may mix the old and the new value
     - write only while no track of the engine is enabled
   * - SYNC, ACQ
     - next symbol of every track of the engine
     - none
   * - BLOCK length
     - compared with the word count of the block in progress
     - write only while no track of the engine is in DATA, otherwise the block in progress ends at the new length, or
       at its next byte if it is already past it
   * - BLOCK weak level, dropout length
     - next symbol
     - none
   * - IRQ_ENABLE
     - ``irq`` follows within the synchronizer delay
     - none
   * - TRACK_ENABLE
     - at once
     - see track start and stop

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write waiting in the same cycle
     - One is taken, in alternation as given under register access. The other waits.
   * - AXI access while ``rst_n`` is low, or before the clk_rc side is ready after it
     - SLVERR at once, read data 0, no effect. ID still answers OKAY.
   * - AXI access in flight when ``rst_n`` asserts
     - SLVERR within a few aclk cycles, and it is not applied after the reset. If its acknowledge had already crossed,
       it ends with OKAY, and the reset then clears the register anyway.
   * - AXI access in flight when ``aresetn`` asserts
     - Its response is lost. A write is applied intact or not at all. No access is replayed after the reset.
   * - AXI access during a rate switch
     - Completes after the switch, delayed by the pause of clk_rc.
   * - Stream word offered when ``rst_n`` asserts
     - ``fmt_valid`` falls at once and the word is lost.
   * - Both engines offer a word in the same cycle
     - Round robin: the engine not served last goes first. After ``rst_n`` engine 0 counts as served last.
   * - Several tracks of one engine have a complete word
     - Round robin, starting after the track served last. After ``rst_n`` track 0 of the engine is first.
   * - Beat for a disabled track
     - Dropped, no flag.
   * - Beat for a track whose sample ring is full
     - Dropped, TSTATUS[8] set (sticky), IRQ_STATUS[2] set if the flag was clear.
   * - Beat for a track in the cycle its enable is written
     - Order free. Beats sent after the write's response are taken.
   * - W1C of a TSTATUS flag or IRQ_STATUS bit in the same cycle as an event that sets it
     - The event wins and the bit stays set.
   * - Write to LOOP that changes N
     - Delay compensation restarts on every track of that engine, at each track's next slot.
   * - Byte buffer of a track full when a new word starts
     - The word (4 bytes) is dropped, TSTATUS[9] set (sticky), IRQ_STATUS[3] set.
   * - Track disabled while its word is being read out
     - That word is sent. The track's other unread words are discarded.
   * - Read of a status or counter register while it changes
     - Returns the value in the clk_rc cycle in which the bridge applies the read.
   * - ``rate_legacy`` changed while ``rst_n`` is low
     - Free. clk_rc starts on the clock selected when ``rst_n`` rises. ``rate_legacy`` stays steady for 8 clk_lo cycles
       after ``rst_n`` rises and after each change.

Power-up and resets
-------------------

At power-up, ``clk_hi``, ``clk_lo`` and ``aclk`` must run and ``rst_n`` and ``aresetn`` must be low together for at least
8 clk_lo cycles. Later, each reset can be asserted alone, for as little as one cycle of its clock. Both assert
asynchronously and are released inside the block.

``rst_n`` resets everything on clk_rc: all registers except ID, every track's state, the pointers of the three buffers,
the interrupt status and the stream. While it is low, clk_rc is stopped, AFE beats are ignored, ``fmt_valid`` is low and
``irq`` is low, and register accesses end with SLVERR as above. After ``rst_n`` rises:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Time after ``rst_n`` rises
   * - clk_rc runs on the clock that ``rate_legacy`` selects, and the datapath leaves reset
     - within 6 cycles of that clock
   * - the controller may send AFE beats and expect stream words
     - from 8 cycles of that clock
   * - register accesses end normally
     - from 16 aclk cycles, counted from the later of ``rst_n`` and ``aresetn``

Until tracks are enabled every beat is dropped without a flag, so beats sent early have no effect. Software that does
not count cycles can read STATUS until the read ends with OKAY.

``aresetn`` resets the AXI slave, its side of the bridge and the ``irq`` output. While it is low, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low, and the datapath keeps
running with its configuration. An access may be offered in the first cycle after ``aresetn`` rises. It is accepted once
the bridge has been seen idle, a few aclk cycles later, and then completes normally.

In test mode both reset synchronizers are bypassed, so ``rst_n`` and ``aresetn`` act directly on their flops.

Rate switch
-----------

``rate_legacy`` may change at any time while ``rst_n`` is low, and stays steady for 8 clk_lo cycles after ``rst_n``
rises and after each change. While the block runs, the controller changes it only after ``afe_valid`` and
``fmt_ready`` have both been low for 2 cycles of the current clock, and keeps both low until 8 clk_lo cycles after
the change. clk_rc pauses during the switch and then runs on the new clock. The switch is complete within 8 clk_lo
cycles, and clk_rc never shows a high or low phase under 6.0 ns. A word held on the stream during the switch stays
offered. STATUS.legacy_active shows which clock drives clk_rc.

Test mode
---------

With ``test_mode`` high, scan_clk drives both the clk_rc and the aclk trees and the functional clocks are cut off at the
scan muxes, whatever ``rst_n`` does. The gated engine clocks also run on scan_clk, whether or not any track is enabled.
``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out``. In operation ``test_mode`` and ``scan_en`` are
held low, ``scan_in`` is ignored and ``scan_out`` carries no meaning.
