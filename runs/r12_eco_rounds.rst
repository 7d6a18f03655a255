Run 12: two ECO rounds on run 11's layout, every signal net routed again
=========================================================================

Input: run 11's routed base layout (RTL and flow of ``c2821e1``), in the same worktree. Each round is
``flow/eco.tcl`` (one session a mode) against sign-off's extraction of its input layout: round one on the base layout
(variant ``eco``, ECO of ``0fd3345``, its port nets renamed by ``flow/port_net_names.tcl`` of ``06e5bfe``), round two on
round one's layout (variant ``eco2``, ECO of ``d95941c``). ``FLOW_CORES=10``. Figures at ss_100C_1v60 unless a line
says otherwise.

Routing every net again
-----------------------

Run 11's round routed only the changed nets and their neighbours over the old wires; it stopped on pins without an
access point and stalled at 2,423 and 4,186 violations. Two changes to the round, both from that run's logs:

- Only cells that a pass added or resized are legalized. The cells that a pass merely connected to a new net stay
  locked (run 11 had unlocked all 1,234 and moved one by 213 um).
- After the incremental global route, the wire of every signal net is destroyed and the detailed router starts from
  the guides, as the flow's route stage does: unchanged nets keep the base layout's global route.

Round one then routed clean (text below from ``eco_shift.log``):

.. code-block:: text

   ECO: 327 cells new, moved or resized; wires of all 85916 routed nets destroyed
   ECO: 36 nets without guides, routed again: ...          (second incremental pass, all routed)
   [INFO DRT-0199]   Number of violations = 45558.  ... 17248, 15722, 1362, 111, 55, 0   (7 iterations)
   [INFO GRT-0012] Found 19 antenna violations.   [INFO GRT-0015] Inserted 128 diodes.   -> 4 iterations to 0
   [INFO GRT-0012] Found 3 antenna violations.    [INFO GRT-0015] Inserted 11 diodes.    -> 2 iterations to 0
   [INFO ANT-0002] Found 0 net violations.

The shift session took 43 minutes in all, detailed routing included. Legalization still moved one of the 327 cells
by 213 um; it was not traced.

Round one
---------

- full: setup +0.02 -> +0.12 ns; slew 1,271 pins -> 0 in the session's estimate (repair_design, 13 drivers resized,
  47 buffers); two clock leaf nets over the slew limit split.
- legacy: one buffer.
- shift: hold -0.15 -> +0.05 ns (67 endpoints, 48 hold buffers), capture mode none left; ``scan_out[6]``, ``[8]``,
  ``[9]``, ``scan_in[6]`` and ``[7]`` buffered. A first try of the input-port step took the flow's hold delay cells on
  the AXI inputs for logic and buffered every AXI input; it was stopped before routing and the step corrected.

Whole sign-off of round one (``-D variant=eco``, 8 threads, 41 minutes) read:

.. code-block:: text

   FAIL  structure, equiv, rtl   scan_out[15]: a loop and two drivers in the final netlist
   FAIL  slack        every timing item met (setup +0.023 ns, hold +0.041 ns); only the obsolete pending row fails
   OPEN  electrical   slew 201 pins at ss (worst u_engine0/u_sample_buffer/u_sram/din0[0] 0.791 ns), 1 at tt;
                      5 SRAM dout1 pins over 27.56 fF (55.44 fF)
   OPEN  clocks       slew at tt 150.19 ps on u_engine0/u_equalizer/eq_track[0]
   PASS  23 others, DRC 0, LVS, antenna, IR, power 298.1 mW

The scan_out[15] fault: the slew pass put a buffer between the port net ``scan_out[15]`` and the port, which moved the
port onto the buffer's new net while the old net kept the port's name. The Verilog writer then printed both under
the port's name, so the netlist had two drivers on ``scan_out[15]`` and a loop through the buffer; the project's scan
shift simulation failed on the same chain. ``flow/port_net_names.tcl`` gives the port's name back to the net that
carries the port (wires and pins unchanged) and is now the round's last step. Applied to round one's database and
written out again (``do-6_report do-gds``), structure and equiv passed and the scan shift simulation passed on all 16
chains. The project's own checks on that layout, with sign-off's extraction: capture-mode hold PASS (+0.233 ns at ss,
+0.020 ns at ff), clock skew in clk_rc 0.575 ns at ss and 0.182 ns at ff (met), insertion 4.432 ns at ss (clk_hi).

Routing every net again moved 201 pins over the slew limit where the session's estimate had seen one, most of them
antenna diodes at 0.593 ns on nets of the engines' output and register units, and two SRAM data inputs. The SRAMs'
dout1 loads were not repaired at all: repair_design passes over macro outputs. So round two was added, with three
changes to the round: slew is repaired to 0.45 ns, a buffer goes at each SRAM output over its capacitance limit, and
a session with only the typical corner loaded lists the clock nets over 140 ps there (``flow/eco_clock_slew.tcl``;
it found the 8 pins of ``clknet_leaf_701_u_engine0/gclk``, worst 0.150 ns, as sign-off did).

Round two
---------

Round two started twice without result before it ran through: its slew pass stopped on a cell name that round one
had taken (``eco_slew_buffer_0``; new cells and nets now take a free name), and a logger error hid the Tcl stack
that found it (now printed). In the run that finished:

- full: setup +0.02 -> +0.09 ns (the resizer kept 0.01 ns of its 0.1 ns margin unreached, RSZ-0062); repair_design
  at 0.45 ns found 1,148 slew and 7 capacitance violations, resized 898 cells and put in 199 buffers; the slew pass
  took 143 pins to 8 (71 buffers, 2 drivers resized); the 5 SRAM dout1 pins got a buffer each; 8 clock leaf nets
  were split, 7 over 0.45 ns at ss and the one from the typical-corner list.
- legacy: 2 buffers.
- shift: hold -0.11 -> +0.05 ns (27 endpoints, 24 hold buffers), capture mode none left.
- 1,233 cells new, moved or resized. The incremental global route stopped over capacity (GRT-0232), so the round
  routed the whole block globally again, as the flow's stage does: no overflow on any layer (met1 36.4%, met2
  28.5%, met3 24.7%, met4 7.4% of capacity).
- Detailed route: 45,806, 17,020, 15,122, 1,437, 108, 12, 0 violations (7 iterations). The new global route gave 160
  antenna violations, repaired with 524 diodes. The antenna repair then routed all 85,894 nets globally again (GRT-0009, with the
  non-default rule taken off three clock trunks to relieve congestion, GRT-0273), so the detailed router began
  again over the existing wires at 149,763 violations after its first iteration, where round one's second pass
  began at 286. The run was stopped there. In round one, and in the flow's route stage, antenna repair rerouted
  only the diodes' nets; what differs is the global route of the whole block in the same session. Detailed
  routing now runs in a session of its own from the shift session's database (``eco_grt.odb``), as the flow's
  route stage starts from its global route (commit ``b92c59a``), and round two was started again from its
  legacy-mode database with that change.

The rerun from round two's legacy-mode database (ECO of ``b92c59a``) routed: the same global route, detailed route
45,806 to 0 in 7 iterations, then three antenna rounds (160 nets and 524 diodes, 11 nets and 90 diodes, 2 nets and
13 diodes), each detailed route converging to 0 and rerouting only what the diodes changed. Three antenna nets were
left after the last round (check_antennas). The layout has 92,468 cells (4,454 diodes) and 52,036 taps.

Sign-off of round two (``--record`` into the worktree, 11 threads) read worse than round one in the checks that had
finished when this record was written, 12 minutes in:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, grid, bench, gatesim, placement, coverage, crossings, parasitics,
         macros, corners, power, mutants
   FAIL  antenna      3 nets on met4 into u_engine0/u_loop_history/u_sram addr0 pins (ratio 9,411 against 8,873)
   FAIL  slack        setup -0.195 ns at ss in full mode on 4 endpoints, u_engine0/u_equalizer/eq_track[0] to
                      u_engine0/u_timing_loop/select_sign_older[1]
   OPEN  electrical   slew 266 pins at ss (worst u_engine1/u_sample_buffer/u_sram/din0[30] 0.897 ns), 3 at tt;
                      5 SRAM dout1 pins over 27.56 fF (u_engine1/u_byte_buffer/u_sram/dout1[4] 45.31 fF)

The project's scan shift simulation passed on round two's netlist, and capture-mode hold passed (+0.288 ns at ss,
+0.026 ns at ff). The rest of that run (clocks, drc, lvs, rtl and others) was not waited for.

Round two did not converge on the targets it was built for. Routing every net again changes every net's wire, so
a round that repairs against its input's extraction is one step behind: the SRAM outputs that round two buffered
met their limit, but other SRAM outputs and SRAM data inputs on long nets went over, and the split of the clock net
of ``eq_track[0]`` moved that register's clock so that its own launch path missed setup. The figures of the README
and ``runs/signoff.csv`` therefore stay those of round one, whose layout stays the signed-off one
(``ECO_FINAL = eco``); ``make eco-rounds ECO_FINAL=eco2`` adds the second round.

Round one's sign-off
--------------------

``signoff run signoff/walvis_rch.toml -D variant=eco --record`` on round one's layout after the port-net renaming,
with the configuration of ``d95941c`` (4 threads beside round two, 53 minutes):

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, coverage (98.3% lines, 97.2% branches), mutants (29 of 30,
         19 of 20), gatesim, crossings, placement, macros, grid, routing, antenna, parasitics, power (298.1 mW),
         ir (1.37% VDD, 1.27% VSS), drc (0), lvs, corners, sdc, constrained, exceptions, rtl, goals
   FAIL  slack        every timing item met in every mode at ss, tt and ff (setup +0.023 ns at ss in full mode,
                      hold +0.041 ns at ff in shift mode); only the obsolete pending row of hold fails, now removed
   OPEN  electrical   slew 201 pins at ss, 1 at tt; capacitance 5 SRAM dout1 pins (55.44 fF); port buffers pass
   OPEN  clocks       slew at tt 150.19 ps on 1 of 26,919 pins; tree and port skew met in every mode

The project's own checks on that layout, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (final netlist)
     - PASS, 16 chains of 1,680 or 1,681 flops, 26,882 flops on chains
   * - capture-mode hold
     - PASS, +0.233 ns at ss, +0.020 ns at ff
   * - clock insertion (limit 3.2 ns)
     - FAIL, 4.432 ns clk_hi, 4.438 ns clk_lo, 4.520 ns scan_clk, 4.396 ns aclk at ss; 1.629 ns clk_hi at ff
   * - clk_rc skew (limit 0.6 ns)
     - PASS, 0.575 ns at ss, 0.182 ns at ff; aclk 0.027 ns
   * - full against legacy at the 78 port registers (limit 0.25 ns)
     - PASS, -0.006 ns at ss, -0.005 ns at ff

The round's layout has 91,520 cells (3,827 antenna diodes) and 52,036 taps.

.. image:: r12_layout.png

The hand-off views of round one's layout were written by the commands of ``make views`` (``flow/handoff.tcl`` at
slow and at fast, one session a corner, and ``flow/handoff_sdc.tcl`` a mode) into a folder of their own: GDS, LEF,
netlist, Liberty and SPEF at slow and fast, SDC of full, legacy and shift mode. They were not read back or checked.

Not run: the floorplan check on this layout (run 11's base layout passed it; the round moves no macro or port).
