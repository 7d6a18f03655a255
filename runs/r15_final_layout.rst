Run 15: the ECO stage, the own checks and sign-off on run 14's base layout
===========================================================================

Input: run 14's routed base layout (``runs/r14``) and sign-off's extraction of it, in run 14's clone with its
``build/``. The clone was moved from ``c3b0f3b`` to ``8783849``. Between the two commits the flow scripts and the
constraints differ in comment lines only (``git diff -U0 c3b0f3b 8783849 -- flow constraints scripts/*.tcl`` shows
no other line), so the base layout is the one that ``8783849`` builds. The checkout gave the tracked files new dates,
so they were set back to the clone's first checkout, and make then found every base stage up to date. It remade only
the base GDS, from the same DEF. ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` then ran the
ECO stage and started the sign-off run.

That is not one clean ``make signoff``: the base flow ran in run 14 and the rest here. The run produced the first
final layout with the scripted clock trees.

What went wrong in the run
--------------------------

In ``8783849`` the ``signoff`` target started the sign-off run in the background and then called each own check as
a make of its own. Each check had the phony ``eco-rounds`` as a prerequisite, so the first one, ``scan-shift``,
began the whole ECO stage again beside the sign-off run. It was stopped within a minute, while it was remaking the
base GDS and before the ECO recipe began, so no file of the final layout was touched. The sign-off run went on
unharmed. Commit ``1b8c633`` moves the own checks into an ``own-checks`` target that calls them with no layout
prerequisite. ``make own-checks`` of that commit then ran them on the final layout beside the sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock-net slew check
     - 2 min
     - 0 of 26,931 clock pins over 0.140 ns at tt (worst 0.133 ns), no net split
   * - full-rate session
     - 24 min
     - 4,470 pins over 0.45 ns before repair, 12 after four slew passes (110 buffers, 14 drivers resized), 18 after
       setup repair. Setup +0.17 ns before, +0.11 ns after. 2,824 instances changed
   * - legacy session
     - 14 min
     - 18 slew pins before, 0 after (6 buffers). 15 instances changed
   * - shift session
     - 29 min
     - hold -0.21 ns (91 endpoints) to +0.072 ns, 87 hold buffers; ``scan_out[6,8,9]`` and ``scan_in[6,7]``
       buffered; capture mode has no hold miss left. 1,389 cells legalized. The incremental global route ran over
       capacity (GRT-0232), so the whole block was routed globally again
   * - routing session
     - 2 h 4 min
     - every signal net routed again from its guide: 44,112 violations after the first iteration, 0 after the
       seventh. Antenna rounds: 124 nets and 273 diodes, 6 nets and 41 diodes, 1 net and 10 diodes, and then 1 net
       left (below)
   * - final report and GDS
     - 7 min
     - 3,600 antenna diodes in the layout
   * - sign-off run and own checks, side by side
     - 80 min, 76 of them in DRC beside the other groups
     - below

The ECO stage took 3 hours 20 minutes, not the 2 hours that run 14's partial stage suggested: the routing session
alone took 2 hours, 1 hour of it in three antenna rounds of a full detailed route each.

Legalization moves
------------------

``scripts/eco_legalize_trace.tcl`` replays the shift session up to its legalization and lists the cells that moved
furthest. In this run the largest move was 128.1 um:

.. code-block:: text

   Move: 128.1 um wire10280 sky130_fd_sc_hd__buf_12 from (178.59 1468.03) to (177.56 1340.96)
     A u_engine0/u_sample_buffer/net7831: u_engine0/u_sample_buffer/wire7845/X sky130_fd_sc_hd__buf_8 at (270.48 1349.12)
     X net10264: u_engine0/u_sample_buffer/u_sram/addr0[3] sky130_sram_2kbyte_1rw1r_32x512_8 at (50.60 1358.50)
   Move: 124.6 um wire10295 sky130_fd_sc_hd__buf_16 from (2240.64 1581.16) to (2364.40 1580.32)
     X net10279: u_engine0/u_loop_history/u_sram/din0[26] sky130_sram_1kbyte_1rw1r_32x256_8 at (1879.56 1379.20)

Every move over 60 um is a wire buffer that the full-rate session's ``repair_design`` put on an SRAM address or
write-data net, at a point of the wire that lies over the SRAM. Legalization then moved it to the nearest row outside
the macro. Run 12's 213 um move was made by the same legalization step. That layout is gone, so its cell could not
be named, and that it was a buffer of the same kind is likely but not shown. A moved buffer leaves the long wire to the SRAM pin that the repair meant to split, which is
where this run's worst slew pin sits (below).

Final layout: own checks
------------------------

``make own-checks`` on the final layout and sign-off's extraction of it (``own15.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/scan/run.sh``, final netlist
     - PASS: 16 chains of 1,680 or 1,681 flops, 3,459 cycles, 28,462 bits compared, no mismatch
   * - ``scripts/clock_metrics.sh``, ss / tt / ff
     - PASS. Latest sink 2.839 / 1.653 / 1.143 ns from clk_hi (full), 2.839 / 1.654 / 1.145 ns from clk_lo
       (legacy), 2.594 / 1.517 / 1.053 ns from scan_clk (shift), 1.340 / 0.750 / 0.508 ns from aclk. clk_rc skew
       0.420 / 0.263 / 0.181 ns with the SRAM clock pins, aclk skew 0.022 / 0.015 / 0.012 ns, the three roots'
       latest sinks within 0.066 / 0.051 / 0.038 ns, port-register balance -0.009 / -0.007 / -0.006 ns
   * - ``scripts/capture_hold.sh``
     - PASS: hold +0.441 ns at ss, +0.034 ns at ff, no violation; setup +4.480 / +5.318 ns
   * - ``make sim`` (rate switches and four-state reset on the RTL)
     - PASS
   * - ``scripts/check_floorplan.py`` with the final layout
     - PASS (0 failed), every tree cell clear of the macros and their halos
   * - ``make rate-switch-gate``, final netlist and extraction
     - FAIL on the 6.0 ns phase only (table below)

The insertion cap of 3.2 ns at ss is met from every clock pin on the final layout, with 0.36 ns to spare. The ECO
stage added 0.012 ns to the far path (2.827 ns on the base layout).

Rate switches on the routed clock path (``make rate-switch-gate``), 200 switches each way at each corner:

.. code-block:: text

   corner point                 high     low  steady  switch  longest clk_lo
   ss     rate mux             6.007   5.993   5.993   5.993   55.272   3.07
   ss     clk_rc root          5.987   6.013   5.987   5.987   55.666   3.09
   ss     clk_rc far sink      5.957   6.043   5.957   5.957   57.362   3.19
   ss     engine 0 far sink    5.966   6.034   5.966   5.966   57.423   3.19
   ss     engine 1 far sink    6.015   5.985   5.985   5.985   57.350   3.19
   ff     rate mux             5.996   6.004   5.996   5.996   53.192   2.96
   ff     clk_rc far sink      5.964   6.036   5.964   5.964   54.034   3.00

Every switch ends within 3.19 clk_lo cycles against 8. The shortest phase around the switches equals the shortest
in steady running at every point, so the mux adds no short phase. The miss is the clock path's duty-cycle
distortion (0.043 ns at the clk_rc far sink at ss) against a requirement of exactly half a clk_hi period.

Final layout: sign-off
----------------------

``signoff run signoff/walvis_rch.toml --out build/signoff/walvis_rch -j 8 --record`` on the final layout
(``walvis_rch.log``), in the order the groups ended:

.. code-block:: text

   PASS  lock, rebuilt, frozen, design, size, structure (7 of 7), equiv (6 of 6), placement (4 of 4),
         coverage, bench (18 of 18), grid (7 of 7), crossings (14 of 14), power (6 of 6), gatesim (24 of 24),
         macros (15 of 15), ir (2 of 2), parasitics, slack (69 of 69), corners (15 of 15), exceptions,
         constrained (26 of 26), clocks (21 of 21), sdc (35 of 35), mutants, lvs (12 of 12), routing (6 of 6)
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_engine1/u_sample_buffer/net6303 on met3 at
              u_engine1/u_sample_buffer/u_sram/addr0[5] (ratio 8955.07, at most 8876.96)
   FAIL  electrical   25 of 28 items passed
         fail slew/full/ss_100C_1v60: 29 pins over; worst u_engine0/u_sample_buffer/u_sram/din0[0] 0.6522 ns
              (at most 0.5), u_engine0/u_byte_out/_1428_/A2 0.5561 ns (at most 0.5)
         (the same 29 pins in legacy and shift mode; tt and ff pass)

   PASS  rtl (7 of 7), drc (3 of 3, after 76 minutes; the SRAMs are black boxes and density was not checked),
         goals (2 of 2)
   SIGNOFF FAIL walvis_rch (not signed off): 27 passed; failed: antenna, electrical; not applicable: frozen,
         rebuilt, levels, faults, record

The run's figures (``runs/signoff.csv``, written by ``--record``): worst setup slack +0.076 ns and worst hold slack
+0.052 ns over every mode and corner, 269.3 mW on the workload, 1.315 mm2 of cells, 4.341 m of wire, 14,600 excepted
endpoints.

Setup and hold are met in every mode at every corner, including shift-mode hold and the AXI read-data output hold
that the base layout missed. IR drop, LVS, equivalence and the gate-level bench pass.

What is left, and its cause
---------------------------

- Antenna, one net. The router's three antenna rounds left one net 0.9% over the side-area ratio on met3 at an SRAM
  address pin. Its driver, ``u_engine1/u_sample_buffer/wire6312`` (``buf_8``, a wire buffer of the base flow's
  repair), stands at (361.1, 481.4) um, about 600 um from the pin at (34.0, 210.8) um. The checker of the flow
  (``check_antennas``) reports the same net. A buffer placed at the pin would end the long met3 run at a normal
  gate and take the diode load off the net; a layer change near the pin would do for the antenna alone. Either is a
  scripted step on the routed database.
- Slew, 29 pins at ss. The ECO stage repairs to 0.45 ns on its own estimate, which after the shift session showed no
  pin over. A query of the final layout at ss in full mode (``slew_max`` of every input pin with sign-off's SPEF)
  finds 22 input pins over 0.5 ns on 11 nets, in two kinds:

  - SRAM input nets loaded with antenna diodes: ``din0[0]`` of engine 0's sample buffer (0.652 ns, 75 pins on the
    net, driven by the ECO wire buffer ``wire10266``, ``buf_16``, that legalization moved off the SRAM), engine 1's
    ``addr0[5]`` (0.527 ns, 34 pins, the antenna net above), engine 0's loop-history ``din0[13]`` (0.504 ns, 57
    pins) and one 624 um wire-buffer net of engine 0's sample buffer (0.504 ns). The router's antenna rounds put
    dozens of diodes on these nets, because the SRAM pins carry only the small gate area that the flow gives them.
  - Nets of weak logic drivers 0.500 to 0.556 ns, two to six pins and 5 to 119 um long (``nand4_4``, ``nor2_1``,
    ``a21oi_1``, ``o21ai_2``, ``a22o_1``, ``mux2i_1``, ``a222oi_1``): the 0.05 ns margin of the estimate did not
    cover the routed extraction.

  Sign-off counts 29 pins where the query finds 22; the count was not reconciled.
- The rate-switch phase, as above.

Hand-off views
--------------

``make write-views`` (the second half of ``make views``) wrote the views of the final layout from sign-off's
extraction at two threads, and ``scripts/read_views.sh`` read each back once (``views15.log``):

.. code-block:: text

   GDS   top cell walvis_rch, bounding box 0.000 0.000 2925.600 1828.500 um
   LEF   SIZE 2925.600 x 1828.500 um, 234 pins, obstructions li1 1, met1 1, met2 306, met3 81, met4 1
   Netlist 232 ports, LEF 232 signal pins and 2 supply pins
   Liberty ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95: 232 ports linked under the top
   Powered netlist 494442 instances, supply pins VDD:POWER 936842, VSS:GROUND 936842, 0 open
   mode     corner         setup ns  hold ns  violations
   full     ss_100C_1v60      0.076    0.308     0      (every mode at ss, tt and ff: 0 violations)
   corner         arcs  worst |model - flat|
   ss_100C_1v60   1254              -33.3 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   tt_025C_1v80   1254              -18.0 ps
   ff_n40C_1v95   1254              -12.2 ps
   READ_VIEWS FAIL Liberty ss_100C_1v60: clock_to_output s_axi_rdata[0] aclk rise rise model 3.6924 ns, flat full 3.7257 ns

Every view was written and read: the GDS, the LEF abstract, the Liberty model at each corner under a small top, both
netlists, the SPEF of each corner and each mode's SDC with the netlist and SPEF. One of 1,254 arcs at ss is outside
the 20 ps tolerance, the same one as on run 12's views: ``s_axi_rdata[0]``'s output buffer also drives the
``scan_out[10]`` port, whose load the model cannot carry (README, Known weaknesses).

No release was tagged, since sign-off fails.

.. image:: r15_layout.png

*The final layout: the six SRAMs at the corners and the two north and south rows, the logic between them, and the
clock wiring on met3 and met4 in red.*

.. image:: r15_trees.png

*The three clk_rc trees: each stage as lines from its inverter, leaves as dots, the macros as boxes.*
