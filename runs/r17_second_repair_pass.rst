Run 17: the repair pass twice, and SIGNOFF PASS
===============================================

Input: run 15's final layout (variant ``eco``, ``runs/r15``) and sign-off's extraction of it, in the clone of runs
14 to 16 with its ``build/``. Run 16's pass results were moved aside. The clone was moved to ``2ad64fb`` by ``git
checkout``, and ``make eco-fix ECO_FROM=eco ECO_VARIANT=fix FLOW_CORES=8`` and then ``make eco-fix ECO_FROM=fix
ECO_VARIANT=fix2 FLOW_CORES=8`` ran the pass twice, as ``make eco-rounds`` now does. Sign-off and the own checks then
read the second run's layout (variant ``fix2``).

So the layout comes from three runs of the flow: run 14's base layout (``c3b0f3b``), run 15's ECO round
(``8783849``) and this run's two passes (``2ad64fb``). It is not one clean ``make signoff``.

Cause and fix
-------------

Run 16 failed sign-off on 4 slew pins of two short nets at ss, 0.520 and 0.510 ns. Both nets feed a cell that the
pass had upsized, and the pass judged such nets on a placement estimate against 0.48 ns. Two changes followed:

- The pass holds every net that feeds a resized cell to 0.4 ns as well, over up to six passes in its edit session
  (``4bf8df6``). This mends ``_0568_``, whose driver became an ``a31oi_2``, and walks four more stages back along that
  timing-loop path. ``_0452_`` read under 0.4 ns on its estimate, so it was left alone.
- The pass runs a second time on sign-off's extraction of its first result (``2ad64fb``). There every changed net is
  seen as routed. The second run found ``_0452_`` at 0.510 ns and four SRAM input pins at 0.416 to 0.431 ns (above
  the pass's 0.4 ns rule for SRAM pins, below the limit).

.. code-block:: text

   first run (from eco)
   ECO: 54 SRAM input pins buffered, 1079 diodes removed from their nets
   ECO: 29 drivers resized, 13 buffers at a driver
   ECO: 0 cells moved more than 20 um in legalization       (96 cells, largest move 13.7 um)
   ECO: 661 nets changed, 594 wires destroyed
   second run (from fix)
   ECO: 4 SRAM input pins buffered, 0 diodes removed from their nets
   ECO: net u_engine0/u_timing_loop/_0452_, driver u_engine0/u_timing_loop/_2434_
        sky130_fd_sc_hd__o21ai_0 -> sky130_fd_sc_hd__o21ai_1, slew 0.510 -> 0.313 ns
   ECO: 0 cells moved more than 20 um in legalization       (5 cells, largest move 6.6 um)
   ECO: 279 nets changed, 275 wires destroyed

A buffer at an SRAM pin reconnects the macro, so every signal net of that SRAM counts as changed and is routed again.
That is why four buffers gave 279 changed nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - First run
     - Second run
   * - edit session
     - 13 min
     - 9 min
   * - routing session
     - 31 min, one DRT-1231 retry on ``past_count[31]`` ``RESET_B``, 1,372 to 0 violations in 4 iterations
     - 20 min, no retry, 446 to 0 violations in 4 iterations
   * - final report and GDS
     - 6 min
     - 6 min
   * - sign-off's extraction check
     - 12 min, ``PASS parasitics 3 of 3``
     - 12 min, ``PASS parasitics 3 of 3``

No net broke an antenna rule after either routing session, so no diode was added.

Sign-off
--------

``signoff run signoff/walvis_rch.toml --out build/signoff/walvis_rch -j 8 --record`` at ``b3b01f8`` on the
second run's layout, 75 minutes. ``b3b01f8`` only removes the slew row from ``signoff/pending``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1918 s
   PASS  slack        69 of 69 items passed, 1936 s
   PASS  antenna      1 of 1 items passed, 1384 s
   PASS  clocks       21 of 21 items passed, 2341 s
   PASS  lvs          12 of 12 items passed, 2738 s
   PASS  routing      6 of 6 items passed, 2802 s
   PASS  drc          3 of 3 items passed, 4447 s
   SIGNOFF PASS walvis_rch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed too: lock, design, size, structure, equiv, crossings, coverage, bench, placement, gatesim,
grid, power, parasitics, corners, macros, mutants, ir, exceptions, constrained, sdc, rtl and goals.

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - Run 16
     - Run 17
   * - worst setup slack, every mode and corner
     - +0.081 ns
     - +0.075 ns
   * - worst hold slack, every mode and corner
     - +0.053 ns
     - +0.053 ns
   * - slew pins over 0.5 ns at ss
     - 4
     - 0
   * - IR drop, VDD / VSS
     - 1.21% / 1.11%
     - 1.21% / 1.11%
   * - power on the workload
     - 269.4 mW
     - 269.5 mW
   * - cell area
     - 1.314 mm2
     - 1.314 mm2
   * - wire
     - 4.340 m
     - 4.340 m

Own checks
----------

The own checks ran beside the sign-off run at four threads, as ``make own-checks`` runs them, but from a script
that skips the target's new extraction. They read the extraction that ended the second run's stage, copied to
``build/signoff/final_parasitics``. The floorplan check's first call got a relative database path, which the
script reads against the base results folder, so it failed to open the database. Called again with the absolute
path, as the make target passes it, it passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/scan/run.sh``, final netlist
     - PASS: 16 chains of 1,680 or 1,681 flops, 3,459 cycles, 28,462 bits compared, no mismatch
   * - ``scripts/clock_metrics.sh``, ss / tt / ff
     - PASS. Latest sink 2.834 / 1.651 / 1.143 ns from clk_hi (full), 2.834 / 1.652 / 1.144 ns from clk_lo
       (legacy), 2.590 / 1.515 / 1.053 ns from scan_clk (shift), 1.342 / 0.751 / 0.509 ns from aclk. clk_rc skew 0.410 / 0.259 / 0.179 ns
       with the SRAM clock pins, aclk skew 0.022 / 0.015 / 0.012 ns, roots' latest sinks within 0.058 / 0.047 /
       0.036 ns, port-register balance -0.009 / -0.007 / -0.006 ns
   * - ``scripts/capture_hold.sh``
     - PASS: hold +0.443 ns at ss, +0.035 ns at ff, no violation
   * - ``make sim`` (rate switches and four-state reset on the RTL)
     - PASS
   * - ``scripts/check_floorplan.py`` with the final layout
     - PASS, 124 checks (run 16's record counted 126, which took in two lines of other checks)
   * - ``make rate-switch-gate``, final netlist and extraction
     - FAIL on the 6.0 ns phase only, the same as run 16 within 1 ps

.. code-block:: text

   corner point                 high     low  steady  switch  longest clk_lo
   ss     rate mux             6.007   5.993   5.993   5.993   55.272   3.07
   ss     clk_rc far sink      5.957   6.043   5.957   5.957   57.365   3.19
   ss     engine 0 far sink    5.969   6.031   5.969   5.969   57.419   3.19
   ff     clk_rc far sink      5.963   6.037   5.963   5.963   54.035   3.00

Every switch ends within 3.19 clk_lo cycles against 8, and the shortest phase around a switch equals the shortest in
steady running. The miss is the clock path's duty-cycle distortion against exactly half a clk_hi period
(``signoff/pending``).

The exception table (``scripts/exception_table.tcl``, all five constraint sets) gives the same endpoint counts on
this layout as on run 15's, so ``doc/constraints.rst`` now names run 17.

Hand-off views
--------------

``make write-views FLOW_CORES=2`` on the final layout and sign-off's extraction of it, 40 minutes. Every view was
written and read back once. The LEF reads 2925.600 x 1828.500 um with 234 pins, and the netlist's 232 ports match the
LEF's 232 signal pins. Each mode's SDC loaded with the netlist and SPEF. The Liberty check fails on one arc, as on
runs 15 and 16:

.. code-block:: text

   ss_100C_1v60   1254              -33.4 ps               337.7 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   tt_025C_1v80   1254              -18.1 ps               169.4 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   ff_n40C_1v95   1254              -12.2 ps               112.1 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   READ_VIEWS FAIL Liberty ss_100C_1v60: clock_to_output s_axi_rdata[0] aclk rise rise model 3.6942 ns, flat full 3.7276 ns

Clean rebuild
-------------

``make signoff FLOW_CORES=8 SIGNOFF_CORES=8`` of ``2ad64fb`` ran in a fresh clone with an empty ``build/``, beside the
passes and the sign-off run above. Its base layout took 3 hours 21 minutes. Against run 14's base layout
(``c3b0f3b``, the same flow but for comments):

.. list-table::
   :header-rows: 1

   * - File
     - Result
   * - ``1_2_yosys.v``, ``2_1_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - equal, byte for byte
   * - ``5_1_grt.odb``
     - different bytes, with the same global-route log (overflow, repairs and slack) but for run times
   * - ``5_2_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - equal, byte for byte
   * - ``6_final.gds``
     - different bytes. The cause was not looked into, and no XOR was run

The run was stopped in its ECO round when this working session ended, so it gives no final layout.

What was not done
-----------------

- The layout is not from one clean ``make signoff``. The clean rebuild above reached only the ECO round.
- ``signoff run --release`` was not run, because ``signoff/pending`` still lists the routed rate-switch phase.

Picture: ``r17_layout.png`` (cells grey, SRAMs red, clock wiring on met3 and met4).
