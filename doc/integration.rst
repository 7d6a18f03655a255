walvis-rch integration notes
============================

walvis-rch comes to the chip as one flat hard block with six SRAMs inside. It takes the AFE samples on its west edge,
sends the formatter stream from its east edge, and has its clocks, resets, register port and scan port at mid-south.
Signals inside use met1 to met4 and the power grid uses met5, so the chip cannot route over the block. ``make views``
writes the hand-off views of the final layout: GDS, LEF, netlist, Liberty and SPEF for each corner, and the SDC of
each mode.

The ports and registers are specified in :doc:`interface`. Every figure here that depends on the layout is written by
``scripts/integration_figures.py`` into an include file, so that the notes can be remade on each layout.

.. include:: integration_figures.rst
   :start-after: .. source begin
   :end-before: .. source end

Pins
----

The AFE pins sit near the middle of the west edge and the formatter pins near the middle of the east edge, so the
sample and byte paths cross the die in a straight line. Clocks, resets, the rate select, AXI4-Lite, the interrupt and
the scan pins share a region at mid-south, under the block's clock roots. The four clock pins are side by side on
met2, with clk_hi and clk_lo two tracks apart and the track between them kept free. Their nets to the rate mux are
built alike, and the chip should route its clk_hi and clk_lo to these pins alike as well, because any difference
between the two shows up directly in the full-against-legacy balance at the port registers.

Pin positions come from the routed database. Within each region the flow's pin placer orders the pins for the
shortest wire, so the bits of a bus are not in order along the edge.

.. include:: integration_figures.rst
   :start-after: .. pins begin
   :end-before: .. pins end

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Clock
     - Period
     - Source
     - Relation inside the block
   * - clk_hi
     - 12.0 ns
     - controller PLL, full rate
     - clk_rc at full rate, through the rate mux
   * - clk_lo
     - 18.0 ns
     - second PLL output, legacy rate
     - asynchronous to clk_hi, clk_rc at legacy rate
   * - aclk
     - 24.0 ns
     - clk_hi halved in the controller
     - register port only, treated as asynchronous to clk_rc
   * - scan_clk
     - 40.0 ns
     - test pin
     - replaces clk_rc and aclk in test mode

aclk is derived from clk_hi outside the block, but the block relies on no phase relation between them. Every path
between aclk and clk_rc passes the four-phase bridge or a two-flop synchronizer and is bounded at 12 ns with clock
latency ignored, as :doc:`constraints` (Full rate) explains. The AXI4-Lite port is timed against aclk itself at its
own pin, so the chip does not need to model the divider for the block. In legacy mode clk_rc runs on clk_lo while
aclk still comes from clk_hi, which is why the crossing cannot be synchronous.

Each clock pin drives a pin buffer and a glitch-free mux. clk_hi and clk_lo meet in the rate mux, whose output feeds
three copies of the scan mux (the free clk_rc tree and the gated tree of each engine). aclk has one scan mux of its
own. Below each clk_rc scan mux, a scripted tree of ``clkinv_16`` stages and ``clkbuf_16`` leaves reaches every
register and SRAM clock pin, and the flow's tree builder grows the small aclk tree.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification allows 3.2 ns from every clock pin to every sink, SRAM clock pins included, in every mode, at most
0.6 ns of skew in clk_rc and in aclk, and 0.25 ns between the full-rate and legacy insertion at the port registers.
The figures below come from ``scripts/clock_metrics.sh`` on sign-off's extraction, late analysis for insertion and
each analysis on its own for skew, so the 5% derate between early and late is not counted as skew. A clock that is
stopped at its mux in a mode reaches only the mux flops on its own input, and the table says so.

.. include:: integration_figures.rst
   :start-after: .. insertion begin
   :end-before: .. insertion end

Skew is the spread of the arrivals within each tree, and the second table gives the largest difference between
full-rate and legacy arrival at any AFE or formatter port register.

.. include:: integration_figures.rst
   :start-after: .. skew begin
   :end-before: .. skew end

Port budgets
~~~~~~~~~~~~

The port delays of :doc:`interface` (Port timing) are counted from the mean clock arrival at the block's registers,
not from the clock pin. The SDC of each mode takes the mean over every register of the port's clock, SRAM clock pins
left out, midway between early and late arrival, and uses the register nearest that mean as the reference pin of its
input and output delays. The port budget therefore follows the built tree at each corner.

For the chip this means the clock must reach the block's pin earlier than the neighbouring registers by the mean
arrival M, so that the AFE, the formatter and the controller are clocked together with the block's port registers.
For example, an AFE input at full rate launched from a flop that sees clk_hi at the same time as the block's pin has
the interface's 4.8 ns less M to reach the pin. M changes with the corner, and a chip tree of other cells will not
follow it exactly, so the chip balances against M at ss and at ff and checks hold at ff.

The ss and ff means come from the clock metrics run and the tt mean from sign-off's own timing run. The last column
gives the spread of the AFE and formatter port registers around the mean. The sink files do not mark the AXI4-Lite
registers, whose spread is within the aclk tree's skew above.

.. include:: integration_figures.rst
   :start-after: .. budgets begin
   :end-before: .. budgets end

Resets
------

At power-up clk_hi, clk_lo and aclk must run, ``test_mode`` and ``scan_en`` must be low, and ``rst_n`` and
``aresetn`` must be low together for at least 8 clk_lo cycles. ``rate_legacy`` may take any value while ``rst_n`` is
low, and clk_rc starts on the clock that it selects when ``rst_n`` rises. ``rate_legacy`` stays steady for 8 clk_lo
cycles after ``rst_n`` rises and after each change. Both resets assert asynchronously and are released inside the
block through two-flop synchronizers. The release order is free.

After power-up each reset may be asserted alone, for as little as one cycle of its clock:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Clears
     - While low
     - After release
   * - ``rst_n``
     - everything on clk_rc (both engines with their configuration, the global registers, the port registers, the
       clk_rc side of the bridge) and both sides of the rate mux
     - clk_rc is stopped, AFE beats are ignored, ``fmt_valid`` and ``irq`` are low. AXI accesses end with SLVERR and
       no effect, except ID. An access in flight ends with SLVERR and is not applied later.
     - clk_rc runs within 6 cycles of the selected clock, AFE beats and stream words from 8 cycles, register accesses
       from 16 aclk cycles after the later of the two resets
   * - ``aresetn``
     - the AXI slave, the aclk side of the bridge and the ``irq`` synchronizer
     - all AXI ready and valid outputs and ``irq`` are low, and the datapath keeps running with its configuration. A
       write in flight is applied whole or not at all, and its response is lost.
     - an access may be offered in the first cycle and is accepted once the bridge has been seen idle

No port takes a transfer while the logic behind it is in reset. The SRAM contents survive ``rst_n``, but every
pointer starts again, so nothing written before the reset is read after it. :doc:`interface` (Power-up and resets)
gives the visible timing in full.

Rate switch
-----------

``rate_legacy`` selects clk_lo for clk_rc when high. While the block runs, the controller must:

- change ``rate_legacy`` only after ``afe_valid`` and ``fmt_ready`` have both been low for 2 cycles of the current
  clock,
- keep both low until 8 clk_lo cycles after the change,
- keep ``rate_legacy`` steady for 8 clk_lo cycles after ``rst_n`` rises and after each change.

clk_rc pauses during the switch and then runs on the new clock. The switch is complete within 8 clk_lo cycles, and the
rate mux passes no phase shorter than those of the selected clock. Its own duty-cycle distortion and the tree's still
shorten one phase: run 20 reads 5.994 ns at the rate mux output and 5.956 ns at the clk_rc far sink at ss, the same
around a switch as in steady running. A word held on the stream stays offered, and an AXI access during the switch completes after it.
STATUS.legacy_active shows which clock drives clk_rc. The block cannot see the switch instant from its ports, which is
why the rule sits with the controller. The rate-switch simulations, on the RTL and on the final netlist's clock path
with routed delays, are recorded in runs/, the latter with the phase it measured at the far sinks.

Test mode
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Use
   * - ``test_mode``
     - in
     - puts scan_clk on every tree root and both gated engine clocks, cuts the functional clocks off at the scan muxes
       and bypasses the reset synchronizers. Static through a test session.
   * - ``scan_en``
     - in
     - 1 shifts the chains, 0 captures. It does not touch the clocks.
   * - ``scan_clk``
     - in
     - test clock, 40 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - one pair per chain, timed with the tester's 16 ns in shift

A session runs in this order:

#. With ``scan_en`` low, raise ``test_mode``. The functional side of each scan mux stops at once, and scan_clk reaches
   the trees from its second rising edge after that. The shift test allows four scan_clk cycles.
#. Hold ``rst_n`` and ``aresetn`` high and ``rate_legacy`` still. In test mode the resets act on the flops directly,
   so a low reset clears its flops between shifts.
#. Raise ``scan_en`` and shift, lower it for the capture pulse, and raise it again to unload. The functional clocks may
   keep running, since the scan muxes have cut them off.
#. Lower ``scan_en``, then ``test_mode``. Every flop then holds pattern data, so the block is reset as at power-up
   before use.

Full scan covers every flop except the clock-mux flops and the synchronizer stages. The chains are stitched by
placement, so their make-up changes with each layout. Where a chain passes from the clk_rc root to the aclk root, a
``dlxtn`` lockup latch on the clk_rc side holds the shifted bit for half a cycle, so that skew between the two roots
cannot break shift hold. A chain that ends in the aclk tree launches its ``scan_out`` from aclk flops. In capture one
scan_clk edge reaches both roots, so every path between them keeps its setup and hold checks, and the capture-hold
check times them at ss and ff. The chain lengths below come from ``tests/scan/trace_chains.py`` on the final netlist.

.. include:: integration_figures.rst
   :start-after: .. scan begin
   :end-before: .. scan end

The project delivers no test patterns. The shift simulation checks that every chain shifts and that the resets force
what the trace expects, and capture is not simulated.

Power and IR drop
-----------------

The supply pins are the block's met5 straps (``VDD`` and ``VSS``), horizontal over the core and joined to met4 straps
and met1 rails below. met5 is the kit's top layer, so the chip grid can only join the straps where they reach the west
and east core edges. ``scripts/power_sources.tcl`` writes a feed point 1.6 um in from every such strap end into the
sign-off configuration, and sign-off's IR analysis takes the supply at those points as ideal.

Power is sign-off's analysis on the sustained full-rate workload of the testbench, with activity from a simulation
without cell delays, so glitch power is left out. Sign-off adds the specification's 8 mW per SRAM to each SRAM's
Liberty power, in the power total as well as in the IR analysis.

Static IR drop adds up across the levels of a hierarchy. The specification's 3% per rail applies to the block on its
own, measured from the feed points. If the chip holds the same 3% from its own supply pins to every cell, its grid has
only what the block leaves, as the last columns of the drop table show. A chip that feeds fewer strap ends, or feeds
them through a weaker grid, must repeat the analysis with its own sources.

.. include:: integration_figures.rst
   :start-after: .. power begin
   :end-before: .. power end

SRAM views
----------

The kit's SRAM macros come with a typical view only (tt, 1.8 V, 25 C), which every corner reads, with a derate of 10%
either way instead of 5%. Every figure that passes through an SRAM is therefore an estimate: read and write timing at
ss and ff, the insertion and skew at the twelve SRAM clock pins, SRAM power, and the IR drop that follows from it. The
views also ask for 0.04 ns of transition on the address and mask pins, which no kit cell drives at ss, so these pins
are held to the 0.5 ns of every other input. A chip that gets characterized SRAM views at ss and ff should time the
block again with them.

Remaking the figures
--------------------

The include file is written from the outputs that ``make signoff`` leaves in ``build/``: the routed database of the
final ECO round, the clock metrics logs and sink files, sign-off's report with its power and IR folders, and the scan
test's chain trace. The run, as runs/ names it, and the commit of the layout are given on the command line::

    make integration-figures INTEGRATION_RUN="run NN, ..." INTEGRATION_COMMIT=abc1234

``INTEGRATION_COMMIT`` defaults to the checkout's own commit, and the folders can be moved with
``INTEGRATION_RESULTS``, ``INTEGRATION_CLOCKS``, ``INTEGRATION_SIGNOFF`` and ``INTEGRATION_SCAN``.

The generator stops without writing when an input is missing, a line of a table it reads does not parse, the chain
trace did not pass, or sign-off's report was made on another database than the one it reads. It does not check any
target itself. Where a figure is over its limit, the clock metrics run and sign-off's pending list say so.

Not covered
-----------

- The AXI4-Lite port registers have no spread of their own in the budget table.
- IR drop is static. No dynamic drop or electromigration limit is analysed for the chip.
