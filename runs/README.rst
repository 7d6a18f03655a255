Runs
====

Each run that decided something has a record here. Figures are at ss_100C_1v60 in full mode unless a record says
otherwise. A dash means the stage was not reached. ``signoff.csv`` holds the main figures of the last recorded run and is written by
``signoff run signoff/walvis_rch.toml --record``, which compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - 01 synthesis mapping
     - ``b909e7c``
     - synthesis, unplaced check
     - -2.64 (speed script)
     - -178
     - -
     - -
     - -
     - 1.07 (before scan)
   * - 02 DR-06 model run
     - ``3f0627d``
     - model only
     - -
     - -
     - -
     - -
     - -
     - -
   * - 03 floorplan check
     - ``5a37ef2``
     - stitched global placement
     - -
     - -
     - -
     - -
     - -
     - 1.07
   * - 04 first placement
     - ``5a37ef2``
     - detailed placement
     - -4.04
     - -3,043
     - -
     - -
     - -
     - 1.238
   * - 05 power estimate
     - ``5a37ef2`` netlist
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 1.238
   * - 06 clock tree and global route
     - ``5a37ef2``
     - global route (failed, congestion)
     - -0.692
     - -19.3
     - +0.050
     - 27
     - -
     - not measured
   * - 07 second placement
     - ``7c92266``
     - detailed placement
     - -5.70
     - -1,156
     - -
     - -
     - -
     - 1.239
   * - 08 first full pass
     - ``1484c69``
     - GDS, trial sign-off
     - -0.533 (global route)
     - -12.6
     - +0.052
     - 0
     - 0 router, 2 antenna
     - 2.78 (cells and macros)
   * - 09 sign-off pass
     - ``f261feb`` RTL, ``069e2b3`` flow
     - GDS after ECO, whole sign-off
     - -0.095 (signed-off extraction)
     - -0.095
     - -0.060 (shift, ff)
     - 0
     - 0 router, 0 antenna
     - 2.78 (cells and macros)
   * - 11 gates folded, balanced trees
     - ``c2821e1`` RTL and flow, ``28867ad`` ECO
     - GDS of the base layout, whole sign-off; ECO round not routed
     - +0.019 (signed-off extraction)
     - 0
     - -0.135 (shift, ff)
     - 0
     - 0 router, 0 antenna
     - 2.71 (cells and macros)
   * - 12 ECO rounds, every net routed again
     - ``c2821e1`` RTL and flow, ``0fd3345`` and ``06e5bfe`` ECO (round one), ``d95941c`` configuration
     - GDS after ECO round one, whole sign-off; round two routed, read worse
     - +0.023 (signed-off extraction)
     - 0
     - +0.041 (shift, ff)
     - 0
     - 0 router, 0 antenna
     - 2.71 (cells and macros)
   * - 13 scripted clock trees
     - ``82b4068`` flow on run 11's placement
     - trees at the placement estimate, then a base layout to detailed route; its ECO stage lost to a machine restart
     - -0.090 (global route)
     - not recorded
     - -
     - 0
     - 0 router, 0 antenna
     - not recorded
   * - 14 clean make signoff
     - ``c3b0f3b``
     - base layout to GDS and signed off as a base layout; ECO stage stopped in its routing session
     - met (base layout, signed-off extraction)
     - 0
     - -0.212 (shift, ff, before the ECO stage)
     - 0
     - 0 router, 0 antenna
     - 2.73 (cells and macros)
   * - 15 ECO stage and sign-off on run 14's base layout
     - ``8783849`` ECO and sign-off, base layout of ``c3b0f3b`` (same flow but for comments), own checks of ``1b8c633``
     - final layout to GDS, whole sign-off: fails on one antenna net and 29 slew pins at ss
     - +0.076 (signed-off extraction, every mode and corner)
     - 0
     - +0.052 (every mode and corner)
     - 0
     - 0 router, 1 antenna net
     - 1.32 (cells, sign-off's figure)
   * - 16 repair pass on run 15's final layout
     - ``c3914bb`` repair pass and sign-off, on run 15's layout
     - final layout to GDS, whole sign-off: fails on 4 slew pins at ss (2 nets)
     - +0.081 (signed-off extraction, every mode and corner)
     - 0
     - +0.053 (every mode and corner)
     - 0
     - 0 router, 0 antenna
     - 1.31 (cells, sign-off's figure)
   * - 17 repair pass twice on run 15's final layout
     - ``2ad64fb`` repair pass, ``b3b01f8`` sign-off, on run 15's layout
     - final layout to GDS, whole sign-off: SIGNOFF PASS
     - +0.075 (signed-off extraction, every mode and corner)
     - 0
     - +0.053 (every mode and corner)
     - 0
     - 0 router, 0 antenna
     - 1.31 (cells, sign-off's figure)
   * - 18 clean rebuild on a new machine
     - ``1e2fc8f``
     - global route (stopped before detailed route)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 19 one clean ``make signoff``
     - ``cbf560c``
     - final layout to GDS, whole sign-off: SIGNOFF PASS; routed rate-switch phase open
     - +0.075 (signed-off extraction, every mode and corner)
     - 0
     - +0.053 (every mode and corner)
     - 0
     - 0 router, 0 antenna
     - 1.31 (cells, sign-off's figure)
   * - 20 port buffer for ``scan_out[10]``, one clean ``make signoff``
     - ``4bd18f0``
     - final layout to GDS, whole sign-off: SIGNOFF PASS; views read back within tolerance; routed rate-switch phase
       open
     - +0.061 (signed-off extraction, every mode and corner)
     - 0
     - +0.056 (every mode and corner)
     - 0
     - 0 router, 0 antenna
     - 1.31 (cells, sign-off's figure)
   * - 21 release 1.2, one clean ``make signoff`` and the release run
     - ``2ad4896``
     - final layout to GDS, whole sign-off: SIGNOFF PASS, every own check passes, release run SIGNOFF PASS
     - +0.061 (signed-off extraction, every mode and corner)
     - 0
     - +0.056 (every mode and corner)
     - 0
     - 0 router, 0 antenna
     - 1.31 (cells, sign-off's figure)
   * - 22 ECO 1 trial on run 20's layout
     - ``5c7e2fc`` and later scripts
     - edit, repair and global route of the ECO; detailed route open (one violation against a held net)
     - +0.06 (repair sessions, sign-off's extraction)
     - 0
     - +0.06
     - -
     - 1 router
     - -
   * - 23 ECO 1 routed: trial on run 20's layout, then ``make eco1-run`` and ``make signoff-eco1-run`` on run 21's
     - ``18db845``, route check from ``46c1f5f``
     - ECO layout to GDS and its whole sign-off: 27 items pass, routing and drc fail on one met1 spacing
     - +0.061 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 1 (m1.2)
     - 1.31 (cells, sign-off's figure)
