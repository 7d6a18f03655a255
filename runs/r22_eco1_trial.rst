Run 22: ECO 1 trial on the released layout
==========================================

ECO 1 (``eco/irq_drop/README.rst``) ran by hand, session by session, on run 20's final layout, which equals
release 1.2's (runs/r21), with sign-off's extraction of it. It did not reach a routed database.

What worked
-----------

.. code-block:: text

   registers: 27014 released, 26982 patched, 26919 final; the 26916 that the released synthesis and the final netlist share agree, and 98 were dropped by the flow
   changed registers: 2, removed registers: 32, cone in the patched synthesis: 276 gates, gates copied: 2 (2 sky130_fd_sc_hd__inv_1)
   chains after splices: 1668 to 1681 (13 flops from chain 10 to chain 9, 21 um of added wire)
   ECO 1: 2 gates added, 2 register pins reconnected, 32 registers removed, 52 cells swept
   ECO 1: 105 cells and 22 nets with new pins recorded

The edit session took 30 s and legalized the two inverters 1.7 um at most. The repair sessions in full, legacy and
shift (with capture) found no slew, setup or hold miss on the changed nets: the event flops' D pins have 0.67 to
0.99 ns of setup slack at ss. The patched copy's synthesis took 5 minutes. The patched bench passed under the ECO's
configuration (``make eco1-bench``: lock, design 14 of 14, bench 18 of 18).

What did not
------------

The detailed route is open. In order:

- Plain ``detailed_route`` on the database routed from guides far beyond the 22 changed nets (1,109 violations at
  its first iteration), so it would move unchanged wires. Stopped.
- Holding every unchanged net as special wiring kept every held wire unchanged, but the router crashed in
  ``updateDbAccessPoints`` at the end (signal 11). Clearing the released route's stored access points first removed
  the crash.
- Held nets with their guides removed but wires kept were routed again (829 violations in the first iteration).
  Stopped.
- With special holding and cleared access points, the route ends with one met1 spacing violation between the changed
  chain net ``u_engine0/u_engine_regs/symbol_count[29]`` and the held net ``u_engine0/u_engine_regs/_1467_``.
  Freeing that net, with its wire destroyed and its guides restored, stops with ``DRT-0218 Guide is not connected
  to design`` on it, and the violation stays.

Next: route the freed net from fresh global-route guides (an incremental global route of it) rather than from its
stored ones, then finish the route, the final report and GDS, and run ``signoff/walvis_rch_eco1.toml``. No ECO sign-off
figure exists yet.
