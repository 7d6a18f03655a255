ECO 1: every dropped sample beat sets IRQ_STATUS[2]
====================================================

This is the first change to the signed-off block, made on release 1.2's layout. Release 1.2's RTL, scripts and
tests stay as they are, and ``make release`` still builds its layout. The change lives in this folder: a patch of the
RTL, testbench, reference model and interface document (``change.patch``), which make applies to a copy of the
project, and the scripts that carry it into the released database.

The change
----------

Until release 1.2, IRQ_STATUS[2] was set only when a track's sticky TSTATUS[8] rose. A driver that cleared
IRQ_STATUS[2] and left TSTATUS[8] set therefore never saw that track's next overflow. With this change every beat
that is dropped because its track's sample ring is full sets IRQ_STATUS[2], as every dropped word sets
IRQ_STATUS[3]. TSTATUS[8] stays sticky as before, and a W1C of IRQ_STATUS[2] in the same cycle as a drop leaves the
bit set (the event wins, as for every other bit).

In the RTL, the intake already forms the drop condition (``beat_full``) to set the track's flag. It now also drives
it out as ``overflow_drop``, and each engine's register block registers it as ``sample_overflow_event``, one cycle
after the drop. The rising-edge detector on the sticky flags goes away with its 16 flops (``sample_overflow_seen``)
in each engine. The event reaches IRQ_STATUS one cycle earlier than before, well inside the 3 clk_rc and 3 aclk cycles
that the interface document gives.

The cone in the released netlist
--------------------------------

``cones.py`` compares the released synthesis with the patched one by function, not by name. Every net of both
syntheses and of the released final netlist gets a signature from 256 random patterns on the sources that they
share (input ports, register outputs and SRAM outputs, by name), with ``test_mode`` and ``scan_en`` held at 0. Before
using the signatures, the script checks them: all 26,916 registers that the released synthesis and the final
netlist share have the same next state, clear and preset in both (the flow dropped 98 that drove nothing).
Signatures are a simulation, not a proof. A wrong match would leave the ECO's netlist unequal to the patched
synthesis, which sign-off's equivalence check proves register by register.

Counted on run 20's final layout, which release 1.2 rebuilds (runs/r21 compares their hashes):

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Cells
   * - Registers whose function changes
     - 2
     - ``u_engine0/u_engine_regs/sample_overflow_event`` and the same in ``u_engine1``, both ``sdfrtp_2`` scan cells
   * - Registers removed
     - 32
     - ``sample_overflow_seen[0..15]`` of each engine, ``sdfrtp_1`` scan cells
   * - Gates that drive only the removed logic
     - 52
     - the two old event cones: 32 ``inv_1``, 12 ``o22ai``, 4 ``a221oi``, 2 ``nand3``, 2 ``nor4``
   * - Gates of the changed registers' cones in the patched synthesis
     - 276
     - 235 have an exact copy in the final netlist, 11 only a complement and 30 none
   * - Gates added
     - 2
     - one ``inv_1`` in each engine: the copy stops at the first net that the final netlist holds, the complement of the
       drop condition one gate below the register
   * - Scan cells whose SCD is reconnected by the removals
     - 15
     - the chain successors of the removed flops (some removed flops follow each other in a chain)
   * - Chain splice
     - 13 flops, 3 SCD pins
     - a segment of chain 10 moves into chain 9 (see Scan)
   * - Nets that are new or gain a pin
     - 22 after the edit
     - they are the only nets routed again; a net that only loses pins keeps its wire

In engine 0 the reused net (``u_engine0/u_intake/_1170_``'s output) lies 84 um from the event flop, and in engine 1
the nearest copy (the wire buffer ``u_engine1/u_intake/wire955``) lies 377 um from it.

How it is made
--------------

``make eco1`` copies the project into ``build/eco1/src``, applies the patch and synthesizes the copy as the flow does.
It then writes the released layout's instance places, runs ``cones.py``, and runs ``eco.tcl`` in sessions:

#. ``edit`` adds the new gates and connects the changed registers' inputs. Each removed register leaves its chain:
   the pins that its Q drove take the net on its SCD, so the chain keeps its order with one flop less. Logic that
   drives nothing is then swept from those nets back, and a pin once driven by a removed register that survives the
   sweep, other than a chain pin, stops the script. New cells go to the mean place of the cells on their nets and
   are legalized with every other cell locked.
#. ``full``, ``legacy`` and ``shift`` (with capture) read sign-off's extraction of the released layout, estimate the
   changed nets from placement, and repair slew, capacitance, setup and hold with every net and cell that the ECO
   did not make or change set dont_touch.
#. The change list holds every net that is new or whose pins changed, the nets that only lost pins among them. The
   latter were first left on their wires, but on run 20's layout 5 of the 36 fell open where the released route had
   passed through a removed cell's pin, and the stubs that had ended on a removed pin left li1 landings under li1's
   minimum area (119 markers on 34 nets, sign-off's routing item). They are routed again with the rest.
#. ``groute`` removes the wires and guides of the changed nets and runs the global router, which on a routed
   database routes only the nets without a wire. (Its incremental mode reroutes only nets whose pins moved within
   its own session, so it had left the changed nets on their released guides and the two new nets with none.)
#. ``route.py`` routes them in detail. The detailed router also moves wires of nets that did not change, so for each
   routing call every other net is held: its wire is detached and its shapes stand as special wires, which the
   router treats as fixed, and afterwards the same wire is attached again. A violation that names a held net
   cannot be mended that way: the held net joins the change list, the script stops with exit code 3, and
   ``groute`` and ``route.py`` run again from the repaired database, so that the freed net gets fresh guides with
   the changed nets (four rounds at most). Antennas are repaired in up to three rounds, each routed the same way,
   and fill is put back.
#. ``route_check.py`` runs the router's checker again, in a session of its own, over every changed net's extent
   with 2 um to spare. The router's checks while routing, and the checker in the routing session, saw the held
   wires as special wiring and missed a met1 spacing violation that sign-off found (runs/r23). A held net that it
   names is freed in the same way.

The flow's final report and GDS are then made under the variant ``eco1``.

Frozen table and targets
------------------------

The ECO's sign-off configuration (``signoff/walvis_rch_eco1.toml``) includes the same locked limits. Its [frozen]
table starts from release 1.2's final database and keeps the ports, pin shapes and pin order, the outline, the clock
tree and the placement of every cell that the ECO does not touch. The removed registers and the swept gates are
listed under its ``except``, with the reason: they are removed, which the placement item counts, and the removed
registers leave the clock tree. Its ``files.synth`` is the patched synthesis, so that equivalence proves the ECO
netlist against the changed design.

Its own targets are goals on the figures that the frozen check gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - From the plan
     - Allowance
     - Goal
   * - ``cells_added``
     - 2 inverters
     - 4 repair buffers and 4 antenna diodes
     - at most 10
   * - ``cells_removed``
     - 32 registers and 52 gates
     - none, since repair works only on what the ECO made
     - at most 84
   * - ``cells_resized``
     - 0
     - none
     - 0
   * - ``cells_moved``
     - 0
     - none
     - 0
   * - ``nets_rerouted``
     - 142: 22 nets that are new or gain a pin, 36 that only lose pins, and 84 that go with the removed cells
       (sign-off counts a removed net as rerouted; runs/r23 measured 143 with one freed net)
     - 10 for held nets that the route or its rule check frees, and for repair buffers' nets
     - at most 152

Verification of the change
--------------------------

The patch also changes the testbench, the reference model and the interface document:

.. list-table::
   :header-rows: 1

   * - Where
     - What it shows
   * - Bench run ``registers``, track 3
     - With TSTATUS[8] still set, a W1C of IRQ_STATUS[2] clears it, and the next drop sets it again and raises
       ``irq``. With the ring full and a beat in every cycle, six W1Cs of bit 2 each read back 4, because every
       cycle holds a drop. Once the beats stop, the W1Cs clear the bit and ``irq`` falls.
   * - Bench run ``flags``, track 26
     - With every flag of every track set, a W1C of bit 2 leaves 0xB, and 48 beats to the full ring give 0xF again.
   * - Bench, every case
     - IRQ_STATUS after each case, and at the pause of ``fast1p``, equals the reference model's value.
   * - Unit test ``tb_top_regs`` (``make unit-top``)
     - For each bit, a W1C in the same cycle as an event of that bit leaves it set, and a W1C alone clears it; a W1C
       of one bit leaves the others; the interrupt level follows IRQ_STATUS and IRQ_ENABLE.
   * - Unit test ``tb_intake``
     - ``overflow_drop`` equals the ring check of the registered beat.

On the released RTL the bench fails in two runs (``registers``: no ``irq`` after a drop with TSTATUS[8] still set;
``flags``: 0xB read where 0xF is expected). The unit test fails when the clear is made to win over the event. The
same-cycle rule cannot be seen exactly at the ports, since a later drop sets the bit again before any read-back, so
the unit test carries it. The model now keeps IRQ_STATUS bits 0 to 2 (it has no byte buffer), and the case data were
regenerated with its generator: only the two new lines at the end of each ``counts.hex`` changed. No generated case
drops a beat after a W1C of bit 2 with TSTATUS[8] still set, so only the directed checks tell the old rule from the
new one.

Scan
----

The 32 removed flops all sit in chains 8 and 9, which would fall to 1,675 and 1,655 elements against 1,680 or 1,681
in the others, outside the floorplan check's balance of 1% of the longest chain. ``chains.py`` traces the released
chains, drops the removed flops and moves segments of consecutive flops from the longest chains into the shortest
until the balance holds. A segment, the pair it leaves and the pair it joins are flops on one clock root, so no
lockup latch is needed, and the segment with the least added wire is taken. Here that is 13 flops of chain 10 into
chain 9, for 21 um of wire, which leaves chains of 1,668 to 1,681 elements. The scan shift test (``tests/scan``)
runs on the ECO's netlist.
