Run 18: clean rebuild to global route on a new machine
======================================================

Input: a fresh checkout of ``1e2fc8f`` with an empty ``build/``. The machine that held runs 14 to 17's build folders
was replaced, so none of their databases, extractions or views exist any more. Only the committed records remain.
``make cts FLOW_CORES=8`` and then ``make groute FLOW_CORES=8`` ran the base flow through global route. ``make route``
was started after it and stopped a minute later, when this working session had to end, so no routed layout exists.

Stages
------

Times are the flow's own log times. Run 14's are from its record (``runs/r14``), on the earlier machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 18
     - Result in run 18
   * - synthesis and floorplan
     - 8 min
     - 2 min 40 s
     - not compared with run 14
   * - global placement and scan stitching
     - 4 min
     - 1 min
     - not compared with run 14
   * - placement repair (``3_4``)
     - 55 min
     - 20 min 26 s
     - 9,297 buffers in 8,379 nets and 9,511 cells resized, as in run 14 (``repair_design`` 1,219 s against 3,296 s)
   * - clock trees (``4_1``)
     - 6 min
     - 2 min 25 s
     - the same trees as run 14: 1,590 cells, 32 taps each, far taps 2352, 2489 and 2203 um, 0 trim cells
   * - global route (``5_1``)
     - 34 min
     - 14 min 12 s
     - finished; the log's figures were not compared with run 14's in this session

Through global route the base flow took 41 minutes here, against 1 hour 47 minutes in run 14. Run 14's times were
taken while other runs shared its machine, and this machine's speed for detailed routing, the ECO round and sign-off
was not measured. If those stages also take about 40% of their earlier times, a clean ``make signoff`` would take
about 4 hours 10 minutes here, inside a working session. That is an estimate from four stages, not a measurement.

No database hash of runs 14 to 17 was committed, so the run could not be compared with run 14 byte for byte. Only
the cell, buffer and tree counts above were compared, and they are equal.

What was not done
-----------------

- No routed layout, no ECO round, no repair pass and no sign-off run on this machine.
- The final layout of run 17, which passed sign-off, is lost with the old machine. The README's figures still come
  from run 17's committed records.
