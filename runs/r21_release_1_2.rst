Run 21: release 1.2
===================

Release 1.2 is commit ``2ad4896``. Its flow is release 1.1's, and only the routed rate-switch test changed: it now
judges what a switch adds against the same point in steady running (RR-1). A fresh clone with an empty ``build/``
ran ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from 05:10 to 10:04, 4 hours 54 minutes,
with trial ECO runs sharing the machine.

Layout against run 20
---------------------

Every stage database that follows the global route hashes the same as run 20's (first 20 hex digits of SHA-1):

.. list-table::
   :header-rows: 1

   * - File
     - Run 20
     - Run 21
   * - ``base/1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - equal
     - equal
   * - ``base/5_1_grt.odb``
     - ``485cb754a783448b51ed``
     - ``966e34b16bc5f88b7494``
   * - ``base/5_route.odb``
     - ``6c39d8c8e5a3f03ff715``
     - ``6c39d8c8e5a3f03ff715``
   * - ``base/6_final.odb``
     - ``c3e87e1ac17fd0d3a67e``
     - ``c3e87e1ac17fd0d3a67e``
   * - ``eco``, ``fix`` and ``fix2`` ``6_final.odb``
     - ``7c6cedb8``, ``5030e5f2``, ``681f8293``
     - the same
   * - ``fix2/6_final.v``
     - ``4d15df83e4e375ad3a61``
     - ``4d15df83e4e375ad3a61``

The global-route database alone differs; the detailed route read from it is byte-equal, so the difference does not
reach the layout. It was not examined further.

Result
------

.. code-block:: text

   SIGNOFF PASS walvis_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=269.49 ... setup_slack_ns=0.060933 hold_slack_ns=0.056045 ... excepted_endpoints=14606 ...
   SCAN SHIFT PASS: 16 chains, 3459 cycles, 28462 bits compared
   CLOCK_METRICS PASS
   CAPTURE_HOLD PASS
   RESET_X PASS
   RATE SWITCH GATE PASS
   check_floorplan: PASS (0 failed)

Every own check passed and make exited 0. The figures equal run 20's (runs/r20), as the layout does. The routed
rate-switch test reads 5.956 ns at the clk_rc far sink at ss (distortion 0.044 ns) and 5.964 ns at ff, the same
around the switches as in steady running, and switches within 3.19 clk_lo cycles at ss and 3.30 at ff. Sign-off's
pulse-width and half-cycle figures (``make signoff-items``) equal the table in tests/rate_switch_gate/README.rst.

Release run
-----------

In a checkout of ``2ad4896`` beside the locked limits, with ``build/`` on this run's build, ``signoff lock`` printed
``LOCK PASS``, and ``signoff run signoff/walvis_rch.toml --release --out build/signoff/release21 -j 7`` ran from 10:34
to 11:03:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS walvis_rch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   exit 0

The release bars asked for nothing that the project lacks. Frozen, rebuilt, levels and faults read N/A with their
reasons (nothing frozen, no committed view, no hardened block, no project fault). A trial of the same command on
run 20's build gave the same result.
