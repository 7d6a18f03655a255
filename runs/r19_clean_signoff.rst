Run 19: one clean make signoff
==============================

Input: a fresh clone of ``cbf560c`` with ``build/`` a link to an empty cache folder. ``make signoff FLOW_CORES=8
SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran from 15:36 to 20:07, 4 hours 30 minutes, with nothing else on the
machine. It built the base layout, the ECO round and both runs of the repair pass, then ran the whole sign-off with the
own checks beside it. ``make rate-switch-gate`` and ``make write-views FLOW_CORES=4`` ran after it on the same build.

This is the first signed-off layout that one clean run of the committed scripts made. Its sign-off figures equal run
17's to the last digit that ``runs/signoff.csv`` keeps. The ``--record`` run rewrote that file, and git found it
unchanged.

Result
------

.. code-block:: text

   PASS  slack        69 of 69 items passed, 813 s
   PASS  electrical   28 of 28 items passed, 807 s
   PASS  clocks       21 of 21 items passed, 1084 s
   PASS  lvs          12 of 12 items passed, 988 s
   PASS  routing      6 of 6 items passed, 1153 s
   PASS  drc          3 of 3 items passed, 1916 s
   figures: ... setup_slack_ns=0.075183 hold_slack_ns=0.052651 ... power_mw=269.48 ...
   SIGNOFF PASS walvis_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed too: design, size, structure, equiv, bench, grid, coverage, placement, crossings, gatesim,
power, antenna, parasitics, corners, macros, ir, constrained, exceptions, sdc, mutants and rtl. The lock check reads
N/A here because the clone has no lock folder beside it. ``signoff lock`` in the working checkout passed the same
session (``LOCK PASS``, 0 of 1 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/scan/run.sh``, final netlist
     - PASS: 16 chains, 3,459 cycles, 28,462 bits compared, no mismatch
   * - ``scripts/clock_metrics.sh``, ss / tt / ff in full, legacy and shift
     - PASS, 0 failures in each of the nine runs, with run 17's figures (``doc/integration_figures.rst``)
   * - ``scripts/capture_hold.sh``
     - PASS: hold +0.443 ns at ss, +0.035 ns at ff
   * - ``make sim``
     - PASS: 200 switches each way, phases 6.000 ns on the RTL; four-state reset 0 unknown in 783 checks
   * - ``scripts/check_floorplan.py`` with the final layout
     - PASS, 0 failed
   * - ``make rate-switch-gate``
     - FAIL on the 6.0 ns phase only, the same figures as run 17 (``signoff/pending``)

.. code-block:: text

   rate switch gate: FAIL ss: rate mux has a low phase of 5.993 ns
   rate switch gate: FAIL ss: clk_rc far sink has a high phase of 5.957 ns
   rate switch gate: FAIL ff: clk_rc far sink has a high phase of 5.963 ns
   RATE SWITCH GATE FAIL

``make signoff`` at ``cbf560c`` exits 0, because the routed rate-switch simulation was not among its own checks. It
ran by hand after the run and stays the one open item (``signoff/pending``). The next commit adds it to ``make
own-checks``, so that ``make signoff`` fails while the item is open.

Stages
------

Times come from the flow's logs and the output folders' times. Runs 14 to 17 ran on the earlier machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier machine
     - Run 19
   * - synthesis, floorplan, global placement and scan stitching
     - 12 min (run 14)
     - 3 min 57 s
   * - placement repair (``3_4``)
     - 55 min (run 14)
     - 23 min 5 s
   * - clock trees (``4_1``)
     - 6 min (run 14)
     - 2 min 29 s
   * - global route (``5_1``)
     - 34 min (run 14)
     - 14 min 30 s
   * - detailed route (``5_2``)
     - about 2 hours (run 14)
     - 41 min 55 s, 45,680 to 0 violations
   * - base layout in all
     - 3 hours 57 minutes (run 14)
     - 1 hour 30 minutes
   * - sign-off's extraction of the base layout
     - 
     - 6 min
   * - ECO round: full, legacy and shift sessions
     - 
     - 12, 7 and 13 min
   * - ECO round: routing from the guides, 314 antenna diodes in two repairs
     - 
     - 47 min
   * - ECO round in all, with its report, GDS and extraction
     - 3 hours 20 minutes (run 15)
     - 1 hour 30 minutes
   * - repair pass, first run, with its extraction
     - 62 min (run 17)
     - 30 min, one DRT-1231 retry on ``past_count[31]`` ``RESET_B`` as in run 17
   * - repair pass, second run, with its extraction
     - 47 min (run 17)
     - 22 min
   * - sign-off with the own checks beside it
     - 75 min (run 17)
     - 32 min, DRC the last group to end, at 1,916 s

The repair pass made run 17's changes: 54 SRAM input pins buffered and 1,079 diodes removed in its first run, 29
drivers resized and 13 buffers at a driver; 4 SRAM pins buffered and ``_0452_`` upsized (0.510 to 0.313 ns) in its
second run. Neither routing session added a diode.

The leading 20 hex digits of each stage's database hash, from the base flow's log, give the next rebuild something
to compare byte for byte. The final layout's files (variant ``fix2``) hash as follows (``sha1sum``, first 20 digits):

.. code-block:: text

   3_4_place_resized   ad6f126cafbed9cd9475
   4_1_cts             57f72d4ae339c6ad003f
   5_1_grt             31aff937540fd0831308
   5_2_route           6e7b0acaec7826ed3b16
   6_final.odb (fix2)  67e1b5305c4e06932095
   6_final.gds (fix2)  f28c8a32c3fd00563db5
   6_final.v (fix2)    9126d07b7b5949fa2f6a

Hand-off views
--------------

``make write-views FLOW_CORES=4`` on the final layout and the own checks' extraction of it took 16 minutes. Every
view was written and read back once, with run 17's result. The LEF reads 2925.600 x 1828.500 um with 234 pins, the
netlist's 232 ports match the LEF's 232 signal pins, and each corner's Liberty links under the small top. The Liberty
check fails on the same arc as before:

.. code-block:: text

   ss_100C_1v60   1254              -33.4 ps               337.7 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   tt_025C_1v80   1254              -18.1 ps               169.4 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)
   ff_n40C_1v95   1254              -12.2 ps               112.1 ps  (full clock_to_output s_axi_rdata[0] aclk rise rise)

The views stay in the build folder and are not committed.

What was not done
-----------------

- ``signoff run --release`` was not run, because ``signoff/pending`` still lists the routed rate-switch phase and a
  release run admits nothing open.
- The final layout was not compared with run 17's, which is gone with the earlier machine. Only the figures in
  ``runs/signoff.csv`` and the own checks' figures were compared, and they are equal.
- The GDS was not compared by XOR with any earlier one.
- ``scripts/exception_table.tcl`` ran on run 19's layout for all five constraint sets. Every count of 10 or more
  that it gives appears in ``doc/constraints.rst``, which counts on run 17's layout, but the rows were not compared
  one by one.
