Run 16: a repair pass on run 15's final layout
==============================================

Input: run 15's final layout (variant ``eco``, ``runs/r15``) and sign-off's extraction of it, in the clone of runs
14 and 15 with its ``build/``. The clone was moved to each commit of the pass by ``git checkout``. The repair
stage's only prerequisites are the SRAM views and the extraction of the ECO round's layout. The extraction was
run 15's sign-off extraction of that layout, copied to the folder where the stage looks for it. ``make eco-fix
ECO_FROM=eco ECO_VARIANT=fix FLOW_CORES=8`` then ran the new stage, which ``make eco-rounds`` now runs after the ECO
round (``flow/eco_fix.tcl``, ``flow/flow.mk``). Sign-off and the own checks then ran on the new layout (variant
``fix``).

So the layout comes from three runs: run 14's base layout, run 15's ECO round, and this pass. It is not one clean
``make signoff``.

What the pass does
------------------

Run 15 failed sign-off on one antenna net and 29 slew pins at ss. Both came from the ECO round's routing, which
added antenna diodes after the round's slew repair:

- SRAM input nets carried up to 76 diodes. The SRAM views give an input pin a gate area of only 0.06 um2, so a
  long met3 run to it broke the ratio, and the diodes' load then slowed the net to 0.65 ns.
- A few logic drivers read 0.50 to 0.56 ns on their routed wires.

A survey of every SRAM input pin on run 15's layout with sign-off's extraction at ss found 300 pins, 52 of them on
nets with diodes (1,086 diodes in all) and 32 over 0.4 ns. The drivers of those nets stand 320 to 680 um from the
pin: most are wire buffers of the base flow's repair that legalization moved off the SRAMs.

The pass, in one session with sign-off's extraction read for every net it does not change:

- Each SRAM input net with diodes, or with its pin over 0.4 ns, loses its diodes and gets a ``buf_16`` just outside
  the macro edge nearest the pin. The buffer's input has 25 times the SRAM pin's gate area (1.485 against 0.06
  um2). Tie-cell nets are left alone.
- Every other net over 0.48 ns at any corner gets the smallest stronger size of its driver's function that brings
  it to 0.4 ns. Where no size does, a buffer at the driver takes every load, of the size (``buf_2``, ``buf_4`` or
  ``buf_8``) that gives the lowest slew. It is kept only where that is 0.02 ns lower than without it. Flops and
  latches keep their size, so that no scan path gets a faster clock-to-output.
- Only new and resized cells are legalized. Only the changed nets and the clock trunk nets lose their wires. A
  second session routes them, with the ECO round's antenna rounds, fill and port names. The flow's final report
  and GDS follow, and sign-off's extraction check ends the stage.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Result
   * - 1
     - ``7f074ab``
     - stopped in the edit session: a margin of 0.45 ns took 246 nets, and a ``buf_8`` after an ``a222oi_1``
       (which has no stronger size) raised that net from 0.51 to 0.65 ns, since the buffer's input was a larger load
       than the net it took over
   * - 2
     - ``92cfa73``
     - the edit session stopped at its timing report: a second mode's constraints cannot be read over the first
       (port delays with a reference pin)
   * - 3
     - ``5d7a738``
     - routed with no violation and no antenna net, but sign-off's extraction found all 50 clock trunk nets open:
       the router had kept their wires, which carry the double-width rule, and reported no violation. No other net
       was open. The layout was not used, and its sign-off run was stopped
   * - 4
     - ``c3914bb``
     - as try 3, with the trunk nets routed again from their guides; below

Try 3's edits (the same as try 4's):

.. code-block:: text

   ECO: 54 SRAM input pins buffered, 1079 diodes removed from their nets
   ECO: slew pass 1, 95 pins over the limit
   ECO: slew pass 2, 3 pins over the limit
   ECO: 22 drivers resized, 11 buffers at a driver
   ECO: slew at the 0.5 ns limit after repair, 0 pins over the limit
   worst slack max 0.08      (full mode, before and after the edits)
   worst slack min 0.07
   ECO: 0 cells moved more than 20 um in legalization   (87 cells, largest move 13.7 um)
   ECO: 628 nets changed, 563 wires destroyed

The 54 buffered pins: engine 0's loop history 21 (15 ``din0``, 4 ``addr0``, ``addr1[4]``, ``csb1``), engine 0's
sample buffer 13 (8 ``din0``, 5 ``addr0``), engine 1's byte buffer 6, its loop history 4 and its sample buffer 10.
The worst nets before: ``din0[0]`` of engine 0's sample buffer (73 diodes, 0.652 ns), engine 1's sample-buffer
``addr0[5]`` (32 diodes, 0.527 ns, run 15's antenna net) and engine 0's loop-history ``din0[13]`` (55 diodes,
0.504 ns). Of the eleven buffers at a driver, three follow an ``a222oi_1`` (``buf_2``, 0.51 to 0.38 ns), and three
follow a scan flop (``buf_8``, 0.48 to 0.13 ns).

Try 3's routing session: the router stopped once on a pin without an access point (DRT-1231, ``RESET_B`` of
``u_engine0/u_timing_loop/past_count[31]``), whose net's wire the session destroyed before routing again. Detailed
routing then began at 1,608 violations and ended at none. One net broke the antenna rule and got one diode. The
next route ended with no violation, and the checker found no antenna net.

Try 4, the final layout
-----------------------

The edit session made the same edits as try 3, and also destroyed the wires of the 80 nets that carry the clock
trunk rule (``ECO: wires of 80 clock trunk nets destroyed``). Routing stopped once on the same pin without an access
point and went on after its net's wire was destroyed. Detailed routing began at 1,047 violations and ended at none
in the fourth iteration. The antenna checker found no net over the rule, so no diode was added. Sign-off's
extraction check, which ends the stage, passed: no net is open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - edit session
     - 11 min
     - 54 SRAM input pins buffered and 1,079 diodes removed, 22 drivers resized, 11 buffers at a driver, 0 pins
       over 0.5 ns on the session's estimate; 87 cells legalized, the largest move 13.7 um
   * - routing session
     - 35 min
     - 628 changed nets and 80 trunk nets routed; 0 violations, 0 antenna nets, 4.340 m of wire
   * - final report and GDS
     - 6 min
     -
   * - sign-off's extraction check
     - 12 min
     - ``PASS parasitics 3 of 3``

Own checks
----------

``make own-checks`` on the final layout and sign-off's extraction of it, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/scan/run.sh``, final netlist
     - PASS: 16 chains of 1,680 or 1,681 flops, 3,459 cycles, 28,462 bits compared, no mismatch
   * - ``scripts/clock_metrics.sh``, ss / tt / ff
     - PASS. Latest sink 2.835 / 1.651 / 1.143 ns from clk_hi (full), 2.835 / 1.652 / 1.144 ns from clk_lo
       (legacy), 2.590 / 1.515 / 1.053 ns from scan_clk (shift), 1.342 / 0.751 / 0.509 ns from aclk. clk_rc skew
       0.411 / 0.259 / 0.179 ns with the SRAM clock pins, aclk skew 0.022 / 0.015 / 0.012 ns, the three roots'
       latest sinks within 0.058 / 0.047 / 0.036 ns, port-register balance -0.009 / -0.007 / -0.006 ns
   * - ``scripts/capture_hold.sh``
     - PASS: hold +0.443 ns at ss, +0.035 ns at ff, no violation; setup +4.480 / +5.318 ns
   * - ``make sim`` (rate switches and four-state reset on the RTL)
     - PASS
   * - ``scripts/check_floorplan.py`` with the final layout
     - PASS (0 failed), every tree cell clear of the macros and their halos
   * - ``make rate-switch-gate``, final netlist and extraction
     - FAIL on the 6.0 ns phase only (table below)

Routing the 80 trunk nets again moved the far clock path by 4 ps (2.839 ns on run 15's layout).

Rate switches on the routed clock path, 200 switches each way at each corner:

.. code-block:: text

   corner point                 high     low  steady  switch  longest clk_lo
   ss     rate mux             6.007   5.993   5.993   5.993   55.272   3.07
   ss     clk_rc root          5.987   6.013   5.987   5.987   55.666   3.09
   ss     clk_rc far sink      5.957   6.043   5.957   5.957   57.360   3.19
   ss     engine 0 far sink    5.970   6.030   5.970   5.970   57.419   3.19
   ss     engine 1 far sink    6.015   5.985   5.985   5.985   57.354   3.19
   ff     rate mux             5.996   6.004   5.996   5.996   53.192   2.96
   ff     clk_rc far sink      5.963   6.037   5.963   5.963   54.035   3.00

As on run 15, every switch ends within 3.19 clk_lo cycles against 8, and the shortest phase around the switches
equals the shortest in steady running: the miss is the clock path's duty-cycle distortion against exactly half a
clk_hi period.

Sign-off
--------

``signoff run signoff/walvis_rch.toml --out build/signoff/walvis_rch -j 8 --record`` at ``c3914bb`` on the final
layout, beside the own checks, 71 minutes (``walvis_rch.log``):

.. code-block:: text

   PASS  lock, design, size, structure (7 of 7), equiv (6 of 6), bench (18 of 18), coverage, crossings (14 of 14),
         grid (7 of 7), placement (4 of 4), power (6 of 6), gatesim, macros (15 of 15), parasitics, slack (69 of 69),
         corners (15 of 15), ir (2 of 2), constrained (26 of 26), exceptions, clocks (21 of 21), sdc (35 of 35),
         mutants, lvs (12 of 12), routing (6 of 6), rtl (7 of 7), drc (3 of 3), goals (2 of 2)
   FAIL  antenna      1 of 2 items passed
         nets: 0 nets break an antenna rule
         fail pending/nets: nothing fails under the pending row walvis_rch:antenna:nets: remove the row
   OPEN  electrical   25 of 28 items passed
         fail slew/full/ss_100C_1v60: 4 pins over; worst u_engine1/u_timing_loop/_2561_/A2 0.5197 ns (at most 0.5),
              u_engine1/u_timing_loop/_2558_/Y 0.5197 ns (at most 0.5)
         (the same 4 pins in legacy and shift mode; tt and ff pass)
   SIGNOFF FAIL walvis_rch (not signed off): 27 passed; failed: antenna; open: electrical; not applicable: frozen,
         rebuilt, levels, faults, record

The antenna item fails only on its stale pending row, which the run's commit still carried from run 15. Commit
``138c87f`` removes the row, and ``signoff run signoff/walvis_rch.toml --only antenna --out build/signoff/antenna16 -j
4`` at that commit on the same layout then gave ``PASS antenna 1 of 1 items passed`` (``antenna16.log``).

The run's figures (``runs/signoff.csv``, written by ``--record``): worst setup slack +0.081 ns
and worst hold slack +0.053 ns over every mode and corner, IR drop 1.21% on VDD and 1.11% on VSS, 269.4 mW on the
workload, 1.314 mm2 of cells, 4.340 m of wire.

A query of the final layout at ss in full mode (``slew_max`` of every input pin with sign-off's SPEF) finds the two
nets behind the 4 pins:

.. code-block:: text

   SLEW 0.520 u_engine1/u_timing_loop/_2561_/A2 net _0568_ driver _2558_ sky130_fd_sc_hd__a31oi_1 15 um, 2 pins
   SLEW 0.510 u_engine0/u_timing_loop/_2436_/A2 net _0452_ driver _2434_ sky130_fd_sc_hd__o21ai_0 17 um, 2 pins

The pass upsized both loads (``_2561_`` from ``a31oi_2`` to ``a31oi_4`` and ``_2436_`` from ``a221oi_1`` to
``a221oi_2``) to mend their own output nets. Their larger input pins slowed the nets that feed them, and the pass
judged those nets against 0.48 ns on a placement estimate, where it holds the nets it mends to 0.4 ns. The next
version of the pass is to hold the input nets of each resized cell to 0.4 ns as well. It was not run, since a pass
and a new sign-off run take about 2.5 hours.

Hand-off views
--------------

``make write-views FLOW_CORES=2`` wrote the views of the final layout from sign-off's extraction, and
``scripts/read_views.sh`` read each back once (``views16.log``):

.. code-block:: text

   Netlist 232 ports, LEF 232 signal pins and 2 supply pins
   Liberty ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95: 232 ports linked under the top
   Powered netlist 493428 instances, supply pins VDD:POWER 934814, VSS:GROUND 934814, 0 open
   mode     corner         setup ns  hold ns  violations
   full     ss_100C_1v60      0.081    0.308     0      (every mode at ss, tt and ff: 0 violations)
   shift    ff_n40C_1v95      5.318    0.054     0
   corner         arcs  worst |model - flat|
   ss_100C_1v60   1254              -33.4 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   tt_025C_1v80   1254              -18.1 ps
   ff_n40C_1v95   1254              -12.2 ps
   READ_VIEWS FAIL Liberty ss_100C_1v60: clock_to_output s_axi_rdata[0] aclk rise rise model 3.6942 ns, flat full 3.7276 ns

As on runs 12 and 15, one arc of 1,254 at ss is outside the 20 ps tolerance: ``s_axi_rdata[0]``'s output buffer also
drives the ``scan_out[10]`` port, whose load the model cannot carry (README, Known weaknesses).

No release was tagged, since sign-off fails.

.. image:: r16_layout.png

*The final layout: the six SRAMs at the corners and the two north and south rows, the logic between them, and the
clock wiring on met3 and met4 in red. The clock trees are those of run 15 (runs/r15, second picture).*

After the run: the pass's next version
--------------------------------------

After run 16, ``flow/eco_fix.tcl`` also holds each net that feeds a resized cell to 0.4 ns, over up to six passes.
Only its edit session was run, once, on run 15's layout and extraction, and stopped at legalization. It was not
routed or signed off:

.. code-block:: text

   ECO: slew pass 2, 3 pins over the limit
   ECO: pass 2, 5 nets that feed a resized cell over 0.4 ns
   ECO: net u_engine1/u_timing_loop/_0568_, driver _2558_ sky130_fd_sc_hd__a31oi_1 -> sky130_fd_sc_hd__a31oi_2, slew 0.410 -> 0.294 ns
   ECO: slew pass 4, 6 pins over the limit
   ECO: slew pass 5, 0 pins over the limit
   ECO: 29 drivers resized, 13 buffers at a driver
   ECO: slew at the 0.5 ns limit after repair, 0 pins over the limit

It mends ``_0568_``, one of run 16's two nets. The other, ``u_engine0/u_timing_loop/_0452_`` (0.510 ns at
sign-off), read under 0.4 ns on the session's placement estimate and was left. So the estimate of a net that is
routed again can read more than 0.1 ns low. The version at ``c3914bb`` made run 16's layout.
