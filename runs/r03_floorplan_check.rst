Run 03: floorplan check on the first stitched placement, and on two bad inputs
==============================================================================

Commit ``5a37ef2``, ``make gplace`` (synthesis, floorplan, scan replacement with the scan enable and reset trees,
global placement, stitching) and ``scripts/check_floorplan.py`` on its results folder.

.. code-block:: text

   Outline: die 2920.08 x 1825.12 um, core 2909.04 x 1814.24 um, cells 1067284 um2, macros 1357049 um2, utilization 45.9%
   Engine 0 row: gap of 1140.34 um from x 733.70 to 1874.04, die centre line at 1460.04
   Fanout tree on scan_en: 26216 loads, 820 leaf and 26 trunk buffers.
   Fanout tree on rst_rc_n: 6932 loads, 217 leaf and 7 trunk buffers.
   check_floorplan: PASS (0 failed)

The outline follows the netlist: 1.07 mm2 of cells after scan replacement against the plan's 0.50 to 0.65 mm2, so the
die is 2920 x 1825 um and the mid-south gap 1140 um. The gap check asks for at least 780 um and the die's centre line
inside the gap; the plan's upper figure of 900 um came from its smaller outline.

The check was then run on two bad inputs kept in ``tests/cases/check_floorplan/``. The settings file with signals on
met5, a floorplan DEF and no power-grid script failed 3 items. The database that ``misplace.tcl`` breaks failed 18,
among them:

.. code-block:: text

   FAIL  u_engine0/u_sample_buffer/u_sram orientation: R0, wanted MX
   FAIL  u_engine0/u_sample_buffer/u_sram top edge on the 6.9 um grid: top at 1754.100 um
   FAIL  AFE pins on the west edge, centred: 38 pins, misplaced: afe_data[0]
   FAIL  16 chains from scan_in to scan_out: chain 3: no scan flops
   check_floorplan: FAIL (18 failed)

The sign-off early run (``signoff run --early`` on ``3_3_place_gp.odb``) passed lock, placement (taps), sdc,
constrained and exceptions in all three modes, after the scan ports were bounded in full and legacy mode. Before
that fix it failed sdc on 4 items (``scan_in`` and ``scan_out`` with a zero port delay that no budget covers).
