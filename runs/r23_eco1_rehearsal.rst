Run 23: ECO 1 routed on the released layout
===========================================

ECO 1 (``eco/irq_drop/README.rst``) ran twice on release 1.2's final layout. First, by hand, session by session,
on run 20's build (the trial of runs/r22, continued). Its sign-off run found two faults, which the scripts now
mend. Then ``make eco1-run FLOW_CORES=8 SIGNOFF_CORES=8`` and ``make signoff-eco1-run FLOW_CORES=8
SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran on run 21's build, whose layout equals run 20's (runs/r21), at commit
``18db845``. Its sign-off found one violation more, and a third route round ran by hand on its database with the
rule check that it led to. That is the ECO's own stages and its sign-off end to end, not the clean ``make signoff`` that release
1.3 needs: release 1.2's layout was not rebuilt in this run.

The trial on run 20's build
---------------------------

- The detailed route had ended with a met1 spacing violation against a held net. The global route session used
  the router's incremental mode, which reroutes only nets whose pins moved within its own session, so it had
  rerouted none: the changed nets kept their released guides and the two new nets had none (E1-8). The session now
  removes the changed nets' wires and guides and runs the global router, which on a routed database routes only the
  nets without a wire (22 nets routed, as many as were changed).
- The violation stayed, now against held net ``u_engine0/u_engine_regs/_1467_``. ``route.py`` adds a held net
  that a violation names to the change list and stops with exit code 3, and global and detailed route run again.
  The second round ended with no violation and every held wire unchanged.
- The ECO's sign-off run on that layout passed 26 items, timing among them, and failed routing, lvs, drc and
  parasitics on the nets that had only lost pins and kept their wires: 5 of those 36 nets were open, where the
  released route had passed through a removed cell's pin, and 119 ``li.6`` (minimum li1 area) markers sat on 34 of
  them, where a stub had ended on a removed pin (E1-7). Every net whose pins changed is now routed again.

The make run on run 21's build
------------------------------

.. code-block:: text

   changed registers: 2, removed registers: 32, cone of the changed registers in the patched synthesis: 276 gates
   chains before: 1680 or 1681; after removal: chain 8 1675, chain 9 1655; after splices: 1668 to 1681
   splice: 13 flops from chain 10 to chain 9, 21 um of added wire
   ECO 1: 2 gates added, 2 register pins reconnected, 32 registers removed, 52 cells swept
   ECO 1: 105 cells, 22 nets with new pins and 36 nets that only lost pins recorded
   repair in full, legacy, shift and capture: nothing to repair (0 cells, 0 nets)
   route round 1: 58 nets free, 84289 held; one met1 spacing violation against held u_engine0/u_engine_regs/_1467_
   route round 2: 59 nets free, 84288 held; no violation, no held wire changed; antennas: none

Time: 71 minutes from 14:36 to 15:47, of which release 1.2's extraction 6, the edit and the three repair sessions
13, the two global and detailed route rounds 48 (pin access of the whole layout in each) and the final report and
GDS 4.

.. image:: r23_eco1_changes.png

*The changed nets (green) and the new inverter (yellow) near engine 0's event register, 260 x 120 um of the ECO's
final layout, drawn by ``eco/irq_drop/picture.tcl``.*

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL walvis_rch-eco1 (not signed off): 27 passed; failed: routing, drc
   FAIL  routing  rules/Metal_Spacing/met1: 1: cfg_wdata[20] and free_leaf_23_net at 1542.062 515.610 um
   FAIL  drc      rule/m1.2: 1 of 'm1.2 : min. m1 spacing : 0.14um' at (1542.06, 515.54)
   PASS  frozen 7 of 7, equiv 6 of 6, lvs 12 of 12, parasitics 3 of 3, slack 69 of 69, electrical 28 of 28, goals
   figures: cells_added 2, cells_removed 84, cells_resized 0, cells_moved 0, nets_rerouted 143
            setup_slack_ns 0.060894, hold_slack_ns 0.05552, power_mw 269.33, wire_length_um 4.3373e+06

Against release 1.2 (run 21): setup slack 0.060894 ns against 0.060933 (the same path, at ss in full mode), hold
slack 0.05552 ns against 0.056045 (fast corner, shift mode), power 269.33 mW against 269.49, and 283 timed
endpoints fewer (183,877), as the removed flops had. The goals passed with the placeholder bound of 400 rerouted
nets, which now is 152: the plan's count is 142 (22 nets new or with new pins, 36 that only lost pins, 84 that go
with the removed cells), and sign-off counts 143 with the one freed net. ``--record`` wrote the ECO's rows into the
build's ``runs/signoff.csv``; they are not committed from a failing run.

The own checks on the ECO's layout all passed (``make eco1-own-checks``, beside the sign-off run):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 3459 cycles, 28494 bits compared; chains of 1667 to 1681 flops
   PASS  parasitics 3 of 3 (the own checks' extraction)
   CLOCK_METRICS PASS: insertion 2.832 ns from clk_hi and 2.835 ns from clk_lo at ss, clk_rc skew 0.414 ns
   CAPTURE_HOLD PASS, RESET_X PASS, rate-switch simulation on the patched RTL PASS
   RATE SWITCH GATE PASS (routed clock path)
   check_floorplan: PASS (0 failed), chains balanced: 1667 to 1681 flops

The violation lies between a rerouted clock leaf (``free_leaf_23_net``, which lost removed flops) and the via
landing of held net ``cfg_wdata[20]``. The router reported no violation, and its checker, run in the routing
session after the held wires were ordinary again, reported none either: both still saw the held wires as special
wiring. The same checker in a session of its own, over the changed nets' extents, finds it in seconds and finds
nothing on the released layout. ``route_check.py`` now runs that way after each route round, and frees the held
net that a violation names.

Third round by hand
-------------------

From the make run's repaired database, with its change list (``_1467_`` freed), ``eco1_shift.odb`` was routed again
by hand at 8 threads: global route, ``route.py`` and the rule check in a session of its own. The route round gave
what the make run's second round gave, as far as it was compared: no violation reported while routing, and the same
one found by the rule check,
which named ``cfg_wdata[20]`` and stopped with exit code 3. A further round with ``cfg_wdata[20]`` freed (60 nets free, 84,287 held) ran from 16:52 to 17:18. The router
again reported no violation and no held wire changed, but the rule check found 8 violations: a met1 short between
the rerouted ``u_engine0/u_engine_regs/net3490`` and held ``u_engine0/u_gain/gain_ring[12][8]``, and 7 met2 and met3
spacing markers on the held clock-trunk net ``engine1_node_1_0_net`` alone, in a window that the new freed net
widened. The trunk's markers name no changed net: its wires are the released ones, which sign-off passed, and the
checker holds that non-default-rule net to other spacing than sign-off does. ``route_check.py`` now acts only on
violations that name a changed net; on this database it frees ``gain_ring[12][8]`` (1 violation, 7 among held wires
alone), and on the make run's database it still frees ``cfg_wdata[20]``. No round with ``gain_ring[12][8]`` freed
has run.

The route thus does not converge by itself: each round frees one held net that the router, given held wires as
special wiring, routed a changed net too close to or across, and the router reports none of them. Three different
remedies have now been tried on this route (held special wiring with cleared access points, freeing named nets
through fresh guides, a rule check in its own session); the cause, that the router does not keep its spacing to
special wiring, is not mended.
