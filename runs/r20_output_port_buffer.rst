Run 20: a port buffer for scan_out[10]
=====================================

The hand-off views of runs 16 to 19 missed one Liberty arc. The ss model's clock-to-output arc of ``s_axi_rdata[0]``
read 33.4 ps off the flat analysis against a 20 ps tolerance. On run 19's final layout the wire buffer ``wire8576``
(``buf_6``) drove both the port ``scan_out[10]`` and the input of ``output244``, the output buffer of
``s_axi_rdata[0]``. The model cannot see the load on another port, so that arc moved with the load set on
``scan_out[10]`` in the flat analysis. The ECO round skipped every output port whose driver was already a buffer,
which left this one shared. It now keeps a buffer only where the buffer drives its port alone. On run 19's base layout
that adds one ``buf_4`` (``port_buffer_scan_out_10``) beside the three ports that it buffered before.

Input: a fresh clone of ``4bd18f0`` with ``build/`` a link to an empty cache folder. ``make signoff FLOW_CORES=8
SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran from 21:06 to 01:35, 4 hours 29 minutes. A second build shared the
machine from 21:35 to 00:43, with 8 threads each on 15 cores. It took run 19's base layout, whose hash this run's base
layout matched, through the ECO stage and sign-off of ``4bd18f0`` at 8 threads, so that the documents could start
earlier. Both final databases and netlists hash the same (``6_final.odb`` ``681f8293e6bec1b786cd``, ``6_final.v``
``4d15df83e4e375ad3a61``). Their GDS files differ only in the date fields of their 745 library and structure
records. The views, the exception counts and the integration figures were made on both builds and agree.

Result
------

.. code-block:: text

   PASS  slack        69 of 69 items passed, 950 s
   PASS  electrical   28 of 28 items passed, 946 s
   PASS  clocks       21 of 21 items passed, 1156 s
   PASS  lvs          12 of 12 items passed, 1186 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 2058 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=269.49 ... setup_slack_ns=0.060933 hold_slack_ns=0.056045 ... excepted_endpoints=14606 ...
   SIGNOFF PASS walvis_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - setup slack, worst of every mode and corner
     - +0.075 ns
     - +0.061 ns
   * - hold slack, worst of every mode and corner
     - +0.053 ns
     - +0.056 ns
   * - excepted endpoints (sign-off's record)
     - 14,600
     - 14,606
   * - power on the workload
     - 269.48 mW
     - 269.49 mW
   * - static IR drop, VDD and VSS
     - 1.21% and 1.11%
     - 1.21% and 1.11%
   * - insertion at ss from clk_hi, clk_lo, scan_clk and aclk
     - 2.834, 2.834, 2.590 and 1.342 ns
     - 2.832, 2.835, 2.587 and 1.340 ns
   * - clk_rc skew at ss, tt and ff
     - 0.410, 0.259 and 0.179 ns
     - 0.414, 0.261 and 0.180 ns
   * - aclk skew at ss
     - 0.022 ns
     - 0.019 ns
   * - full against legacy at the port registers, ss
     - -0.009 ns
     - -0.011 ns
   * - capture hold at ss and ff
     - +0.443 and +0.035 ns
     - +0.446 and +0.036 ns
   * - worst Liberty arc against the flat analysis at ss
     - 33.4 ps (``s_axi_rdata[0]``)
     - 18.4 ps (``scan_in[12]`` setup)
   * - shortest routed rate-switch phase at ss
     - 5.957 ns
     - 5.956 ns

The excepted endpoints rose by six. The bound on the asynchronous inputs reaches three more pins without a check
in shift mode, and sign-off counts them under both its maximum delay and its hold false path (doc/constraints.rst,
Counting the endpoints).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/scan/run.sh``, final netlist
     - PASS: 16 chains, 3,459 cycles, 28,462 bits compared, no mismatch
   * - ``scripts/clock_metrics.sh``, ss / tt / ff in full, legacy and shift
     - PASS, 0 failures in each of the nine runs (``doc/integration_figures.rst``)
   * - ``scripts/capture_hold.sh``
     - PASS: hold +0.446 ns at ss, +0.036 ns at ff
   * - ``make sim``
     - PASS: 200 switches each way, phases 6.000 ns on the RTL, four-state reset with 0 unknowns
   * - ``make rate-switch-gate``
     - FAIL on the 6.0 ns phase only, as in run 19
   * - ``scripts/check_floorplan.py`` with the final layout
     - PASS, 0 failed

.. code-block:: text

   rate switch gate: FAIL ss: rate mux has a low phase of 5.994 ns
   rate switch gate: FAIL ss: clk_rc far sink has a high phase of 5.956 ns
   rate switch gate: FAIL ff: clk_rc far sink has a high phase of 5.964 ns
   RATE SWITCH GATE FAIL

``make signoff`` now runs the routed rate-switch simulation among its own checks, so it exited with status 2 on
this one failure. Its sign-off run ended with ``SIGNOFF PASS``. Every group that is not N/A passed: design, size,
structure, equiv, bench, grid, antenna, placement, gatesim, coverage, macros, crossings, power, parasitics,
electrical, corners, slack, ir, constrained, clocks, sdc, exceptions, lvs, mutants, routing, rtl, drc and goals. The
lock check reads N/A because the clone has no lock folder beside it.

Hand-off views
--------------

``make write-views FLOW_CORES=4`` wrote every view and read each back once, and the read-back passed for the first
time:

.. code-block:: text

   corner         arcs  worst |model - flat|  with the mode derates
   ss_100C_1v60   1254               18.4 ps               338.2 ps  (legacy setup scan_in[12] clk_lo rise fall)
   tt_025C_1v80   1254               11.6 ps               169.1 ps  (full setup scan_in[12] clk_hi rise fall)
   ff_n40C_1v95   1254                8.6 ps               111.9 ps  (legacy setup scan_in[12] clk_lo rise fall)
   READ_VIEWS PASS

Stages
------

The times come from the output folders. The second build shared the machine from 21:35 to 00:43, so the base layout
and the ECO round took a few minutes more than in run 19.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 20
   * - base layout (detailed route 45 min 51 s, 45,680 to 0 violations)
     - 1 hour 30 minutes
     - 1 hour 32 minutes
   * - sign-off's extraction of the base layout
     - 6 min
     - 10 min
   * - ECO round with its report, GDS and extraction
     - 1 hour 30 minutes
     - 1 hour 29 minutes
   * - repair pass, first and second run, each with its extraction
     - 30 and 22 min
     - 22 and 22 min
   * - sign-off with the own checks beside it
     - 32 min
     - 34 min, DRC the last group to end, at 2,058 s

What was not done
-----------------

- ``signoff run --release`` was not run, because the routed rate-switch phase is still open.
- The GDS was not compared by XOR with run 19's.
- The rate-switch phase was not changed. It stays a listed miss (``signoff/pending``).
