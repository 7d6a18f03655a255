Run 01: synthesis mapping at full size
======================================

Commit ``b909e7c`` (rings in every engine unit but sync control), synthesis only, then an unplaced timing
check at ss_100C_1v60 in full mode (0.36 ns uncertainty, 5% derates, ``repair_design`` buffering, no wires).
The script of the check is a short OpenROAD session that reads the netlist, the full-mode SDC and runs
``report_worst_slack`` and a count of failing endpoints by unit.

The first synthesis with the flow's area-oriented settings gave 130,523 cells at ``EQ_TAPS`` = 6, far above the
74,000-cell ceiling and the 37,000-instance estimate. The per-unit table showed where they were:

.. code-block:: text

   13157 rch_equalizer   (engine 1)       9822 rch_engine_regs (engine 0)
   12585 rch_viterbi     (engine 0)       8217 rch_sync_ctrl   (engine 0)
    6651 rch_timing_loop (engine 1)       4328 rch_freq_combine

We then held the RTL and compared four mappings at ``EQ_TAPS`` = 4, the size nearest the estimate within the
accepted 4 to 8.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Worst slack (ns)
     - TNS (ns)
     - Failing units
   * - ABC area script, no adder map, no early ABC
     - 117,657
     - +2.39
     - 0
     - none
   * - stock (early ABC, kit full-adder map, speed script)
     - 74,341
     - -8.39
     - -12,827
     - every arithmetic unit (ripple adders)
   * - ABC area script with the kit's full-adder map
     - 101,928
     - -3.07
     - -62
     - interpolator, Viterbi, sync control, combiner
   * - ABC speed script, no adder map, no early ABC
     - 78,031
     - -2.64
     - -178
     - Viterbi add-compare-select (350 endpoints), combiner (16)

The speed script without the full-adder map keeps the fast adders of the area script at two thirds of its cells.
What it misses are two logic-depth problems that the RTL can fix: the Viterbi's add-compare-select sits in one
stage, and the combiner multiplies and accumulates in one cycle. Both get a pipeline register, which the 16-cycle
revisit of a track and the 32-cycle hold of the global frequency allow. The flow now uses the speed script.

Not checked here: placement, wires and the clock tree. The counts include no scan flops, taps or buffers.
