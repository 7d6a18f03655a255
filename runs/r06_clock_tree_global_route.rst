Run 06: stock clock tree, timing repair and global route of run 04
==================================================================

Commit ``5a37ef2``, ``make groute`` (ORFS clock tree with ``SKIP_CTS_REPAIR_TIMING``, then ``flow/post_cts.tcl``,
which reads the mode's constraints again against the built tree and repairs timing, then global route).

The tree is TritonCTS's own: it found 17 clock nets (the engine gated clocks with 11,200 register sinks each, clk_rc
with 3,734, aclk_int with 98) and inserted 2,330 clock buffers. The plan's structure (placed NAND muxes at
mid-south, a met4 trunk with a double-width rule) is not built yet, and no insertion or skew figure was measured.

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
       final |  208 |  784 |  214 |  11 | 154 | +0.1% |  -0.692 |  -144.5 |  -19.3 |  85 | u_engine1/u_viterbi/s8_survivor[19]
       final |  308 |  872 |    0 | +0.8% |   0.050 |   0.000 | (hold)
   Took 828 seconds: repair_timing ...

   [INFO GRT-0096] Final congestion report:
   met2            695204        214248           30.82%             0 /  1 / 19
   met3            719349        193141           26.85%             1 /  0 /  4
   met4            487544         39893            8.18%             1 /  1 /  4
   Total          2463209        646835           26.26%             2 /  2 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, before repair (run 04)
     - After the tree and repair
   * - WNS at ss, full mode
     - -4.04 ns
     - -0.692 ns
   * - Failing endpoints
     - about 2,520
     - 85 (TNS -19.3 ns)
   * - Hold (flow's corners)
     - not repaired
     - +0.050 ns

Timing repair took the design from -4.04 ns to -0.692 ns, just short of the -0.6 ns gate. The 85 endpoints left are
the Viterbi's best-state stage, which the RTL has since split into three stages of one compare each.

Global routing ended with an overflow of 27, in two places. Most of it lies along the die-side edge of the three
north SRAMs, in the GCell row that holds their top edge (y = 1773.3 um), where the port-0 pins of the mirrored
macros enter a 45 um channel. The rest lies at the clock pins at mid-south, where the tree builder's latency-balancing
delay buffers on ``clk_hi`` (nets ``delaynet_*_clk_hi``) and their double-spacing rule meet the AXI and scan pins
(early iterations showed a GCell with a capacity of 17 and a demand of 208). The mid-south gap itself and the
channels between macros are free of overflow, so DR-05 holds; DR-10 does not, at the north macros' die-side edge.

What follows: the plan's own clock structure at the roots, with the muxes and the trunk placed by script, removes
the delay chains from the pin area. For the north edge, a second global route of the same database lowered the met2
and met3 adjustments to 0.1 and 0.05 in the three north die-side channels only. It made the overflow worse (47, of
which 36 in the same GCell row at y = 1773.3 um), so the cause is not the channels' routing capacity but the GCell row
that the macro edge cuts, where the port-0 pins need their access. The next trial moves the north macros so that their
pin edge lies on a GCell boundary; that needs a new floorplan and was not run.

Not run: detailed routing, the insertion, skew and port-register balance script, and the timing of legacy and shift
mode on this database.
