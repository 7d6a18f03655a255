Run 07: placement after the bridge, Viterbi and sync-control fixes
===================================================================

Commit ``7c92266``, ``make place`` with ``FLOW_CORES=6`` in a clean worktree, then ``scripts/placed_timing.tcl``'s
figures at ss in full mode (placement parasitics, ideal clocks, before timing repair). The run was stopped after
placement at the end of the session; no clock tree or global route was made from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (``5a37ef2``)
     - Run 07 (``7c92266``)
   * - Placed cells (taps aside)
     - 84,777
     - 84,939
   * - WNS at ss, full mode, before repair
     - -4.04 ns
     - -5.70 ns
   * - TNS
     - -3,043 ns
     - -1,156 ns
   * - Failing endpoints: engine register blocks
     - 767
     - 634
   * - sync control
     - 1,037
     - 92
   * - Viterbi
     - 356
     - 186
   * - intake
     - 153
     - 180
   * - Worst aclk to clk_rc crossing
     - -4.04 ns (through the register decode)
     - +9.04 ns (flop to flop)

.. code-block:: text

   worst slack max -5.70
   tns max -1156.48
   u_engine0/u_viterbi/survivor[0][78]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.15   16.86   -5.70 (VIOLATED)

The bridge fix did what it was meant to: the crossing now has 9 ns to spare, and the register decode is an ordinary
clk_rc path that repair can work on. Sync control's failing endpoints fell by 90%. The worst path is still in the
Viterbi, now the compare-select into the survivor ring, before repair. Run 06 showed repair removing about 3.3 ns of
such slew-buffer chains, but whether this database meets the -0.6 ns gate after repair is not known. The register
blocks' decode (about 630 endpoints) is the largest group left and has no fix yet.
