Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it
(ordinary operation, limits and mode changes, and the budgets). A second review of the plan added the cases R2-1 to
R2-6. After the first full pass, a review of the revised clock distribution added CR-1 to CR-5, and a review of the
tree as scripted added CR-6 to CR-11. Reading the routed rate-switch limit again before release 1.2 added RR-1, and
the check of ECO 1's plan added E1-1 to E1-6, its trial on run 20's layout E1-7 and E1-8, and its make run E1-9. Each row gives the failing case, its severity, the fix now in the
specification (or why there is none) and the test or run that covers it. The status column says whether that test or
run has been run on the design and with what result, and names the run record where there is one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - Slots assumed always full. A tape 0.1% slower than clk_rc/16 a track underflows the sample buffer after about
       12 ms, and 0.1% faster overflows it, so the reader meets the word being written.
     - high
     - A slot is a ceiling. An empty slot carries valid 0 and every per-track state holds. Overflow drops the beat and
       sets a sticky flag.
     - Bench runs ``slow0p1`` (no overflow, no sync loss, every word checked) and ``fast1p`` (overflow flag, recovery
       after clear).
     - passes: ``slow0p1`` and ``fast1p`` (sign-off bench)
   * - DR-02
     - The engine clock gate also stopped the configuration flops, so the first coefficient writes were lost, and a
       queued word was repeated after the last track was disabled under back-pressure.
     - high
     - Gated clock only for the processing pipeline. Intake, configuration, byte output and the byte buffer's read port
       stay on the ungated clock. The gate closes 32 cycles after the last track is disabled.
     - Bench run ``backpressure``, with coefficient read-back of a disabled track and the last track disabled with
       ``fmt_ready`` low.
     - passes: ``backpressure`` (sign-off bench)
   * - DR-03
     - No rule held the formatter across a rate switch, so words were lost or repeated.
     - high
     - By an interface rule, ``rate_legacy`` changes only after ``afe_valid`` and ``fmt_ready`` have been low for 2
       cycles, and both stay low until 8 clk_lo cycles after the change. STATUS shows the active clock.
     - Bench run ``rate_switch`` with an assertion on the rule, and the rate-switch simulation (200 switches each way).
     - passes: ``rate_switch`` run, and 200 switches each way in the rate-switch simulation
   * - DR-04
     - The insertion budget left out the engine clock gate and under-counted the leaves, giving 3.26 to 3.70 ns against
       the 3.2 ns cap.
     - high
     - Budget of 2.8 ns (2.95 ns with derate) with NAND-NAND muxes, a placed met4 trunk and 0.7 ns of leaves. Above
       3.0 ns at the first tree, the gate is folded into a per-engine scan mux. It is folded now, which brings the
       budget to 2.4 ns (2.52 ns with derate).
     - First clock tree at ss, insertion script per clock pin and mode.
     - fails: 10.7 ns at ss with the stock tree (run 08), 4.33 ns routed with the roots placed and separated (run 09),
       4.47 ns at ss and 1.64 ns at ff routed with the gate folded, a met4 trunk under a double-width rule and the
       trees balanced (run 11), 4.43 ns after run 12's ECO round. The tree builder's six buffer levels alone take
       2.3 ns at ss. clk_rc skew, 1.03 ns in run 09, is 0.51 ns in run 11 and 0.575 ns in run 12, and meets its
       0.6 ns.
   * - DR-05
     - A centred mid-south gap left only 84 um for about 140 um of pins, the muxes and the trunk.
     - high
     - South row ordered sample buffer, gap of at least 780 um holding the die's centre line, loop history, byte
       buffer. North row at the same x. The gap is wider than the plan's 780 to 900 um because the outline follows the
       measured netlist.
     - Global route of the placed design without overflow in the gap, and the floorplan check of pin sides.
     - holds: no global-route overflow anywhere, the gap 1,156.9 um wide around the centre line (runs 08 and 09)
   * - DR-06
     - A loop history of phase and the track's own frequency does not cancel under frequency combining, leaving a
       timing error of -0.03 sample at N = 15.
     - high
     - The history stores the frequency term actually added to the phase. The running sum adds and subtracts the same
       bits, and phase differences are taken modulo 2^16.
     - Model run of 10^6 symbols a track, N = 15, 0.3% offset, combining on, one track with a dropout.
     - passes: run 02 (all 32 tracks within +0.0008 sample)
   * - DR-07
     - Keeping the last word read fails at 1.5 samples per symbol, because two words can be missing at once.
     - medium
     - Keep the higher-addressed word of each window. At most one read a slot for steps under 4 samples. Accepted ratio
       1.0 to 2.0 samples per symbol.
     - Sample-read unit test over 0.9 to 2.0 samples per symbol with jitter, every window against the model.
     - passes: sample-read sweep, 6,400 windows at 0.9 to 2.0 samples a symbol
   * - DR-08
     - A short ``aresetn`` while the clk_rc side held acknowledge high let the next read complete at once with stale
       data.
     - medium
     - Each side's synchronizer of the other side's handshake resets to busy. A transfer in flight at ``rst_n``
       completes with SLVERR and is not applied later.
     - Bench run ``resets``, with a one-cycle ``aresetn`` during an access at both rates, then a read in the first
       cycle after reset, and the same for ``rst_n``.
     - passes: ``resets`` (sign-off bench) and R2-3 below
   * - DR-09
     - Logic power was taken as 40 mW, but the context flops alone take about 36 mW, so a grid sized for 50 mA lands
       near 5% drop.
     - medium
     - Grid sized for 48 mW of SRAMs and at least 100 mW of logic.
     - Power of the first netlist on the workload, and early IR on the placed design.
     - holds: static drop 1.36% on VDD and 1.28% on VSS at the workload's power, fed at the met5 strap ends (run 09),
       1.37% at 297.8 mW (run 11), 1.37% at 298.1 mW (run 12). The estimate of run 05 had 153 mA a rail against
       85 mA.
   * - DR-10
     - Several port-1 pins do not face the logic, and the row ends had no channels.
     - medium
     - Channels of at least 45 um on every macro edge with pins. The floorplan script checks every macro pin's access.
     - Global route overflow per channel, and the floorplan check.
     - holds: no overflow after the north row was mirrored onto the routing grid (runs 08, 09 and 11), against an
       overflow of 27 before (run 06). Every macro channel is at least 45 um on run 11's routed layout (north row
       45.7 um or more)
   * - DR-11
     - The SRAM half-cycle read left about 3.8 ns for the wire, and the gain stage needs two cycles.
     - medium
     - Window cut in cycle 2, gain in cycles 5 and 6. As built, the step return uses the last cycle, so no cycle is
       spare, and every loop stage is sized for one wide add.
     - Placed timing at ss of the loop path and the SRAM read paths.
     - holds at placement before repair: SRAM read data +3.81 ns or better on all six macros, timing loop +7.3 ns
       (run 09). The routed figures are in the sign-off run (run 09).
   * - DR-12
     - ``cells = 74,000`` lets synthesis reach 111,000 cells.
     - medium
     - Kept as a ceiling against runaway synthesis. The size target is the placed instance count against 37,000.
     - First synthesis and placement counts.
     - over the estimate: 78,031 synthesized cells at EQ_TAPS = 4 (run 01), 87,978 placed cells and 52,350 taps after
       the clock tree (run 09), 91,203 cells and 52,036 taps routed (run 11), 91,520 cells after the ECO round (run
       12). Listed as pending.
   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A reset at legacy rate forced the rate mux to clk_hi, so the datapath restarted on clk_hi and the first
       transfers after reset were sampled by the wrong clock.
     - high
     - The rate mux clears both sides on ``rst_n``, so clk_rc is stopped during reset and starts on the clock that
       ``rate_legacy`` selects.
     - Bench run ``resets`` (``rst_n`` at legacy rate, first transfers after it), rate-switch simulation.
     - fixed and passes: review-case test R2-1, rate-switch simulation (20 resets at each rate)
   * - R2-2
     - After ``rst_n`` at legacy rate the aclk side raised a request before the clk_rc side had sampled it low, so
       both sides waited for each other.
     - high
     - The clk_rc side raises a ready flag once it has seen the request low. While the aclk side sees it low, accesses
       end with SLVERR and no request is raised.
     - Bench run ``resets``, with an AXI access waiting while ``rst_n`` rises, at both rates.
     - fixed and passes: review-case test R2-2 (408 trials, no hang)
   * - R2-3
     - ``aresetn`` during a bridge write cleared the address and data while the clk_rc side was still applying them.
     - high
     - Payload registers of the bridge have no reset and load only when a new transfer starts.
     - Bench run ``resets``, with a one-cycle ``aresetn`` during a write and then a read of that register.
     - fixed and passes: review-case test R2-3 (34 pulses, every write applied whole)
   * - R2-4
     - ``rst_n`` in test mode cleared the scan side of the scan muxes, so the first shift pulses were lost.
     - high
     - ``rst_n`` reaches neither scan mux. Each side is cleared asynchronously by ``test_mode`` (functional side while
       it is high, scan side while it is low).
     - Scan shift simulation with an ``rst_n`` pulse between load and unload.
     - fixed and passes: review-case test R2-4, and the scan shift simulation with rst_n and aresetn pulses on the
       final netlist (run 09)
   * - R2-5
     - After a track restart the loop-delay running sum subtracted history terms that were never added, leaving a
       constant error.
     - medium
     - At each track start, entry to acquisition or change of N, the sum is cleared and a count restarts. Until it
       reaches N, the starting phase and a zero frequency term stand in for the history read.
     - Timing-loop unit test with N = 8 after a run, and N changed while running.
     - fixed and passes: timing-loop unit test, and review-case test R2-5 on the whole design
   * - R2-6
     - No mode checks hold between the aclk and clk_rc trees in a scan capture cycle, where one scan_clk edge drives
       both roots.
     - medium
     - A capture-mode hold check (``test_mode`` = 1, ``scan_en`` = 0, scan_clk on both roots, no crossing exceptions)
       at both corners, with delay cells on the crossings that fail.
     - Capture-mode hold analysis on the routed design.
     - holds: on run 12's layout after the ECO round, capture-mode hold is +0.233 ns at ss and +0.020 ns at ff
       (project's capture-hold script with sign-off's extraction). Run 11's base layout, before any ECO round, read
       -0.209 ns at ss and -0.081 ns at ff on 21 endpoints (AXI inputs into aclk flops, the rc_ready synchronizer).
       The round's shift-mode hold repair mends the same paths.

Clock distribution review
-------------------------

After the first full pass missed the 3.2 ns insertion cap, the plan's clock distribution was revised. The upper
levels are built by script as a spine and H-tree of parallel ``clkinv_16``, with the taps over the logic band and one
leaf level below each tap. This revision was reviewed against the requirements and the plan alone, with the budget
recomputed from the kit's Liberty. The fixes below are in the plan and were first built in run 14, a clean
``make signoff`` that was stopped in its ECO stage. Run 15 took that base layout through the ECO stage to the first
final layout with these trees, and the repair passes of runs 16 and 17 routed its clock trunk nets again. The status column gives
what the final layouts showed with sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - The revision budgeted 1.0 ns for spine and H-tree and 0.5 ns for two levels below the tap (2.45 ns late) with
       ``clkinv_16`` delays read at 0.05 ns input slew. Chained at ss, each stage sees 0.23 to 0.30 ns of slew and
       takes 0.28 to 0.34 ns. A 64-tap H-tree needs six or seven driving stages, 1.41 ns at best with three
       ``clkinv_16`` at each node, and two ``clkbuf_16`` levels take 0.72 ns, so the best total was 3.10 ns late.
     - high
     - Budget derived stage by stage with each stage's output slew passed to the next, for the tree as built: one
       ``clkinv_16`` for each branch below a stage (parallel inverters on one net are timed as if one drove it),
       stages at levels 1, 3 and 5 of 32 taps, taps over the logic band and the rows' gaps, one leaf level below
       each tap. 3.17 ns late at the placement estimate, about 2.85 to 2.90 ns routed by the model. The tree is
       judged at its placement estimate, then on the routed extraction.
     - Stage budget in the specification's clock insertion section (``make clock-budget``). Clock metrics script
       (``scripts/clock_metrics.sh``) at the tree's placement estimate and on the routed layout with sign-off's
       extraction, with the far path stage by stage in the run record.
     - met on run 20's final layout: 2.832 ns from clk_hi and 2.835 ns from clk_lo at ss (2.834 ns on run 17's,
       2.839 ns on run 15's). On run 14's base layout 2.827 ns, 0.05 ns over the model's 2.78 ns, every stage within
       0.09 ns of it (runs/r14, runs/r15, runs/r17, runs/r20)
   * - CR-2
     - An SRAM clock pin hung directly on a tap is clocked 0.72 to 0.81 ns before a flop two levels below the same
       tap, which breaks the 0.6 ns skew limit before any spread between taps is counted.
     - high
     - Every SRAM clock pin gets its own leaf buffer of the flops' leaf type, placed at the pin.
     - Clock metrics script: clk_rc skew with the SRAM clock pins among the sinks.
     - met on run 20's final layout: clk_rc skew 0.414 ns at ss with the SRAM pins (0.410 ns on run 17's, 0.420 ns
       on run 15's), the earliest sink an SRAM pin (runs/r15, runs/r17, runs/r20)
   * - CR-3
     - A regular 8 x 8 H-tree over the whole die puts 20 of its 64 taps on macros, where no driver can be placed, and
       gives tap loads from none to about 600 sinks, so the sinks of light taps arrive a level early.
     - medium
     - Taps over the logic band between the macro rows and in the rows' gaps, never on a macro, with about 400 sinks
       each.
     - Floorplan check (``scripts/check_floorplan.py``) on the database with the trees, which checks that no cell
       between a clk_rc scan-mux output and its clock pins lies on a macro or its halo, and lists for each tree the
       taps, found from the netlist, with their sinks (least, mean, most) and locations. Clock metrics script
       (``scripts/clock_metrics.sh``), which gives the sinks and latest arrival of every tap, and clk_rc skew.
     - met on run 14's base layout and run 15's final layout: 32 taps a tree, no tree cell on a macro or its halo,
       96 to 168 sinks a tap on average (runs/r14, runs/r15). The free tree's taps carry about 126 sinks at most,
       under the plan's 400
   * - CR-4
     - The revision did not say where the engine clock gate sits, and an unfolded ``sdlclkp`` adds 0.55 to 0.69 ns at
       ss. The further claim that the first pass's stages did not add up came from mixing the early and late derates
       (4.03 ns early is 4.45 ns late) and is not a fault.
     - medium
     - The gate stays folded into each engine's copy of the scan mux, as built. clk_rc then has three roots behind
       the rate mux, built to one latency at the scan-mux outputs.
     - Clock metrics script: latency from each of the three scan-mux outputs to its sinks (earliest, mean, latest)
       and the spread of their latest sinks, insertion and clk_rc skew over the three roots, and full-against-legacy
       balance at the port registers.
     - met on run 20's final layout: the roots' latest sinks within 0.066 ns at ss, balance -0.011 ns (runs/r15,
       runs/r17, runs/r20)
   * - CR-5
     - Matching the small aclk tree (0.72 ns below its mux) to clk_rc (2.1 to 3.3 ns) takes 1.4 to 2.5 ns of delay
       cells. These are 2.7 to 2.9 times faster at ff than at ss while the tree is 2.1 to 2.25 times faster, so aclk
       matched at ss arrives 0.17 to 0.21 ns early at ff, and an aclk-to-clk_rc synchronizer path misses capture hold
       by about 0.1 ns.
     - medium
     - aclk is not matched to clk_rc. Capture hold on the aclk-to-clk_rc paths is met with delay on their data path
       (as for R2-6), which costs nothing in full and legacy mode, where these paths are bounded at 12 ns.
     - Capture-mode hold script (``scripts/capture_hold.sh``) at ss and ff on the routed layout with sign-off's
       extraction.
     - met on run 20's final layout: capture hold +0.446 ns at ss and +0.036 ns at ff after the ECO stage's hold
       repair (runs/r15, runs/r20). Run 14's base layout, before that repair, missed by 0.161 ns at ss and 0.212 ns at ff
   * - CR-6
     - Each mux's enable flop also drove its request logic, and the rate mux's ``enable_b`` the legacy status
       synchronizer, up to 950 um away. The enable reached its NAND gate with 2.2 to 2.6 ns of slew, and the timer
       carried that slew onto the clock. As a result clk_rc came 0.11 ns later in legacy mode (3.28 ns at the
       placement estimate) and the engine clocks 0.10 ns later in every mode. Repair leaves such a net alone,
       because case analysis holds it constant.
     - high
     - Each enable keeps only its gate pin and a ``buf_2`` beside the flop, which drives the far loads
       (``flow/clock_roots.tcl``).
     - Clock metrics script in full and legacy mode, at the placement estimate and on the routed layout.
     - met at the placement estimate, on run 14's base layout and on run 15's final layout: legacy mode reads as
       full mode (2.839 ns for both at ss), and the three roots agree in every mode (runs/r14, runs/r15)
   * - CR-7
     - The routed model put every root and level net on met4, but the horizontal part of each runs on met3, so the
       gain from estimate to routed is 0.12 to 0.21 ns rather than 0.25 to 0.28 ns.
     - medium
     - The double-width rule covers met3 as well. The routed layout decides, with sign-off's extraction.
     - Clock metrics script on the routed layout, full and legacy mode.
     - run 14's routed base layout came 0.265 ns under its placement estimate (3.092 to 2.827 ns on the latest
       sink), within the model's 0.25 to 0.28 ns rather than the finding's 0.12 to 0.21 ns. Run 15's final layout
       read 2.839 ns (runs/r15)
   * - CR-8
     - The root trim accepted a delay cell up to half its window over the deficit, which could push insertion over
       the cap.
     - low
     - A trim cell is never longer than the deficit (``flow/clock_trim.tcl``). The trim did not fire on this
       placement.
     - Tree step log, trim lines before and after.
     - fixed
   * - CR-9
     - Nothing checks the built tree's loads and slews before repair. The worst stage input read 0.478 ns at ss at
       the placement estimate, 4% under the limit.
     - low
     - None in the flow. Sign-off's slew check covers the routed tree.
     - Sign-off, electrical.
     - open in the flow. Sign-off's slew check passes on run 20's routed trees (runs/r20)
   * - CR-10
     - Four SRAM clock pins lie 637 to 1,107 um from their tap, on the longest clock nets below the taps.
     - low
     - Each has a tap inverter of its own, so its wire loads no flop leaf. No change.
     - Clock metrics script: clk_rc skew with the SRAM pins, routed.
     - met on run 20's final layout: clk_rc skew 0.414 ns at ss with these pins (runs/r20)
   * - CR-11
     - Leaf slew at tt reads 133 ps at worst at the placement estimate, over the 120 ps the leaves are built for,
       though under the 150 ps limit.
     - low
     - No change. The ECO stage splits a clock net over 140 ps at tt.
     - Sign-off, clocks (slew at tt).
     - met on run 15's final layout: sign-off's clock items pass (21 of 21); the ECO stage read the worst clock
       pin at 0.133 ns at tt and split no net (runs/r15)

Release review
--------------

Before release 1.2 the routed rate-switch limit was read again against the specification (architecture, "Revision at
release (after run 20)").

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RR-1
     - The routed rate-switch simulation held every clk_rc phase to the specification's 6.0 ns. A 50% clk_hi passed
       through any cell whose rise and fall delays differ leaves one phase under 6.0 ns by half that distortion,
       since a high and a low phase add up to 12.0 ns at every point. The limit, meant as the mux's glitch-free rule,
       therefore failed every routed layout (5.956 ns at the clk_rc far sink at ss on run 20) although the mux adds
       no short phase.
     - medium
     - The RTL run keeps the 6.0 ns, exactly. On the routed path the test judges what a switch adds: at each of the
       nine watched points no phase around a switch shorter than clk_hi's shortest in steady running there, every
       switch within 8 clk_lo cycles, 200 each way, with no edge from the wrong clock, missed or unknown. The steady
       high and low phases and the duty-cycle distortion are reported for each point and corner. Sign-off judges the
       distortion's electrical effect: pulse width at every clock pin and setup and hold of the half-cycle paths.
     - Routed rate-switch simulation (``make rate-switch-gate``), its bad input ``--break-flop u_rate_mux/u_en_b_fall``,
       RTL rate-switch run, sign-off's slack group read by ``tests/rate_switch_gate/signoff_items.py``.
     - passes on run 20's and run 21's final layouts (runs/r21): every phase around a switch equals steady running, distortion 0.044 ns at
       most, switches within 3.31 clk_lo cycles; the bad input fails at every clk_rc point (phases of 0.331 to
       1.163 ns around the switches); worst pulse-width slack 4.538 ns, half-cycle paths' worst slack 0.216 ns
       (lockup-latch hold at ff) (tests/rate_switch_gate/README.rst)

ECO 1 review
------------

The plan of ECO 1 (``eco/irq_drop/README.rst``) was checked against the interface document and the released netlists
before its run, with its scripts, its sign-off configuration and a trial on run 20's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1-1
     - All 32 removed flops sit in chains 8 and 9, which fall to 1,674 and 1,654 flops against 1,680 or 1,681 in
       the others, so the floorplan check's chain balance (1% of the longest chain) fails on the ECO's layout.
     - high
     - ``chains.py`` moves a segment of 13 consecutive flops on one clock root from chain 10 into chain 9, where the
       added scan wire is least (21 um), and ``eco.tcl`` splices it before the sweep.
     - Floorplan check and scan shift test on the ECO's layout and netlist.
     - passes on the make run's layout (runs/r23): chains of 1667 to 1681 flops, balanced by the floorplan check,
       and the scan shift test passes on the ECO's netlist (16 chains, 0 mismatches)
   * - E1-2
     - The change list took every net of a reconnected cell, so 30 nets whose pins did not change were routed again,
       three clock leaves among them, and six more clock leaves that had only lost a removed flop. The frozen clock
       tree item compares cells, places and sinks, not wires, so only timing would have shown it.
     - medium
     - Only nets that are new or whose pins changed are listed and routed. The detailed route holds every other net
       as fixed special wiring, so the router cannot move it. (A net that only lost pins first kept its wire; E1-7
       reverses that.)
     - The frozen check's ``nets_rerouted`` against its goal, and the clock metrics script on the ECO's layout.
     - passes on runs/r23's layout: no held wire changed in any route round, 143 nets rerouted (142 counted and
       one freed) against the goal of 152, clock metrics pass (insertion 2.835 ns, clk_rc skew 0.414 ns)
   * - E1-3
     - The plan counted 16 scan cells with a new SCD (there are 15, the 16th is engine 1's event flop, whose D
       changes), claimed that all but 2 of the 276 cone gates already exist (235 exist, 11 only as a complement, 30
       not at all; the copy stops at the complement of the drop condition one gate below the register) and about
       170 changed nets.
     - low
     - Counts corrected in the plan.
     - The plan's table, against ``cones.txt``, ``chains.json`` and the change list of the ECO run.
     - fixed
   * - E1-4
     - The goals allowed 4 diodes among the removed cells where none are swept, counted resizes under added cells,
       gave the antenna repair's diodes no allowance and kept room for neighbours that the held route cannot move.
     - low
     - Goals set from the plan's counts: removed cells exactly 84, added cells at most 10 (2 inverters, 4 repair
       buffers, 4 diodes), no cell resized or moved, rerouted nets from the counted nets plus the repair's.
     - Goals of the ECO's sign-off configuration.
     - fixed
   * - E1-5
     - ``cones.py`` said that clock and scan-only nets were left out of the signature index, and nothing was; the
       check after the sweep passed any surviving buffer that a removed flop had driven.
     - low
     - The comment states what is indexed. Any pin once driven by a removed flop must now be a chain pin (SCD, or a
       latch's D) after the sweep, or the edit stops.
     - Edit session of the ECO run; sign-off's equivalence on the ECO's netlist.
     - fixed
   * - E1-6
     - A W1C of IRQ_STATUS[2] in the same cycle as a drop cannot be seen exactly at the ports: a later drop sets the
       bit again before any read-back, so a design in which the clear wins passes the bench.
     - low
     - The bench shows W1Cs among continuous drops, and a unit test of the register block (``tb_top_regs``)
       applies the W1C and the event in one cycle for each bit.
     - ``make unit-top`` in the patched copy, which fails when the clear is made to win.
     - passes on the patched RTL
   * - E1-7
     - E1-2's fix left nets that only lost pins on their wires. On the trial's layout sign-off's routing item found 5
       of those 36 nets open, where the released route had passed through a removed cell's pin
       (``u_engine0/sample_overflow[5]``, ``[7]``, ``[11]``, ``u_engine1/sample_overflow[7]`` and
       ``u_engine0/u_engine_regs/net3490``), and 119 Min Area/li1 markers on 34 of them, where a stub had ended on a
       removed pin and its li1 landing stood alone.
     - high
     - Every net whose pins changed is routed again, the nets that only lost pins too (6 clock leaves among them). A
       net whose pins did not change keeps its wire, as E1-2 asks.
     - Sign-off's routing and parasitics items on the ECO's layout; the clock metrics script for the leaves.
     - passes on runs/r23's layout: parasitics and lvs pass, no li.6 marker
   * - E1-8
     - The global route session used the router's incremental mode, which reroutes only nets whose pins moved within
       its own session. It rerouted none: the changed nets kept their released guides and the two new nets had none,
       so the detailed route could not route them.
     - high
     - The session removes the changed nets' wires and guides and runs the global router, which on a routed database
       routes only the nets without a wire, and stops if a changed net is left without guides.
     - Global route session of the ECO run (its count of routed nets) and the route's check for changed nets
       without a wire.
     - passes on the trial: 22 nets routed globally, as many as were changed, and every changed net has a wire
       after the detailed route
   * - E1-9
     - The held wires stand as special wiring while the changed nets are routed, and the router's checks then miss
       some spacing to them: sign-off found a met1 spacing violation (m1.2) between the rerouted clock leaf
       ``free_leaf_23_net`` and the via landing of held net ``cfg_wdata[20]``, which the router had not reported. Its
       checker, run in the routing session, missed it as well.
     - high
     - ``route_check.py`` runs the router's checker in a session of its own on the routed database, over every
       changed net's extent with 2 um to spare, and frees a held net that a violation with a changed net names
       (exit code 3, another route round). Violations among held wires alone are counted apart.
     - ``route_check.py`` on the make run's layout and on the released layout; sign-off's routing and drc items on
       the ECO's layout.
     - the check finds the violation on the make run's layout and nothing on the released layout; the next round, with ``cfg_wdata[20]`` freed,
       ended with a met1 short against another held net, which the check found and the router had not reported.
       Open: the router does not keep its spacing to held wiring (runs/r23)
