Run 04: first placement at 12.0 ns
==================================

Commit ``5a37ef2``, ``make place`` with ``FLOW_CORES=8`` in a clean worktree: synthesis (5 min), floorplan with scan
replacement and the fanout trees (1 min), global placement (1.5 min), resize (41 min) and detailed placement (2 min).

.. code-block:: text

   Scan replacement: 25842 flops replaced, 26 clock-mux and synchronizer flops kept plain.
   Fanout tree on scan_en: 26216 loads, 820 leaf and 26 trunk buffers.
   Fanout tree on rst_rc_n: 6932 loads, 217 leaf and 7 trunk buffers.
   Instance count before 126310, after 136439

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps aside)
     - 84,777, of which 26,240 flops and 11,379 buffers
   * - Tap cells
     - 51,656
   * - Cell area
     - 1.238 mm2 (macros 1.357 mm2, core 5.28 mm2)
   * - Setup at ss, full mode, before timing repair
     - WNS -4.04 ns, TNS -3,043 ns
   * - Worst clk_hi path
     - Viterbi add-compare-select into the best-state search, -4.02 ns
   * - Worst crossing
     - bridge payload (aclk) through the register decode to ``answer_rdata``, -4.04 ns against the 12 ns bound
   * - SRAM read data into registers
     - +3.82 ns or better on all six macros

The placed timing comes from ``scripts/placed_timing.tcl`` (placement parasitics, ideal clocks). Failing endpoints
by unit: engine register blocks 767, sync control 1,037, Viterbi 356, intake 153, timing loop 25. Two causes are
visible in the paths. The resizer's slew repair strings up to ten small buffers in series on high-fanout selects
(the Viterbi's compare result drives 28 mux selects), which timing repair later rebuilds. And the bridge hands its
aclk payload registers straight to the clk_rc register decode, so the crossing path includes the whole decode of
both engines. That is a design fault: the clk_rc side now loads the payload into its own registers first, so the
crossing is flop to flop.

The resize step took 41 minutes and is the longest step of placement. Before the fanout trees it stalled for over
ten minutes on the scan enable (25,842 loads) and then on the datapath reset (6,933 loads).

The cell count is 2.3 times the 37,000-instance estimate. Flops alone are 26,240, against the plan's roughly 16,000:
the track contexts (rings of 16) are larger than the plan counted. ``EQ_TAPS`` is already at the smallest accepted
value.

The picture ``runs/layout.png`` is this database.
