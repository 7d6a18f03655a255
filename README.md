# walvis-rch

walvis-rch is the 32-track read channel of a linear tape drive controller, built flat in sky130hd with six SRAM
macros. Two engines of 16 tracks each take the ADC samples of every head track, recover timing and gain per track
with an interpolating timing loop (Mueller-Muller detector, PI filter with loop-delay compensation and cross-track
frequency combining), equalize, detect with an 8-state noise-predictive Viterbi detector, find sync and hand 32-bit
words to the formatter. One layout closes at 83.33 MHz (full rate), 55.56 MHz (legacy rate) and in scan shift. The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review findings in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

![routed layout](runs/layout.png)

*Run 17's final layout, 2925.60 x 1828.50 um: the six SRAMs in two rows along the north and south edges, the logic
between them, and the clock wiring on met3 and met4 in red.*

**Sign-off passes on run 17's final layout (`SIGNOFF PASS walvis_rch`, 29 groups), but release 1.0 has not been
made.** The layout is run 14's base layout, run 15's ECO round and run 17's repair pass, which ran twice: once on
sign-off's extraction of the ECO round's layout and once on the extraction of its own first result. It did not come
from one clean `make signoff`, which would take about 10 hours 20 minutes. Two items stay open. The rate-switch phase on
the routed clock path reads 5.957 ns against 6.0 ns at ss, from the clock path's duty-cycle distortion. The clean
rebuild has not been run to its end, so the committed scripts are not yet shown to give this layout in one piece.
Setup and hold are met in every mode at every corner, slew and capacitance are within their limits, and the
insertion cap is met with 2.834 ns at ss from every clock pin.

## Targets and measured results

Layout figures come from run 17's final layout ([runs/r17](runs/r17_second_repair_pass.rst)): run 14's base layout (a
clean `make signoff` of `c3b0f3b`), run 15's ECO round at `8783849`, and the repair pass run twice by `make eco-fix` at
`2ad64fb`, read by `signoff run signoff/walvis_rch.toml --record` at `b3b01f8` and by the own checks at the same
commit. Bench, coverage and mutant figures come from the same sign-off run and from CI. Figures at ss are at 1.60 V
and 100 C.

| Target | Required | Measured | Status | Source |
|---|---|---|---|---|
| Symbol rate, full rate | >= 166.6 Msymbol/s | 166.67 Msymbol/s | met | sign-off bench, `test=workload` |
| Bench runs | all pass | 18 of 18 items on the RTL, 24 of 24 items on the synthesized and the final netlists | met | run 17 |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.2% of branches | met | CI; run 17 passes the same item |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | met | CI; run 17 passes the same item |
| Rate switches, RTL | 200 each way, phases >= 6.0 ns, switch within 8 clk_lo cycles | 200 each way, 6.000 ns; seeds 1 to 30 pass | met | `make rate-switch` (CI and run 17 run seed 1) |
| Rate switches, routed clock path | as above, at ss and ff | 200 each way, switches within 3.19 clk_lo cycles, shortest phase 5.957 ns at the clk_rc far sink at ss (5.963 ns at ff), the same in steady running | open | `make rate-switch-gate`, run 17 |
| Four-state reset | no unknown control output | 0 unknown in 783 checks | met | `make reset-x`, run 17 |
| Scan shift | every chain shifts | 16 chains of 1,680 or 1,681 flops, no mismatch in 28,462 bits | met | run 17 final netlist |
| Setup at ss | no violation | met in full, legacy and shift mode at ss, tt and ff, worst slack +0.075 ns | met | run 17 |
| Hold at ss and ff | no violation | met in full, legacy and shift mode at ss, tt and ff, output hold included, worst slack +0.053 ns | met | run 17 |
| Capture-mode hold (R2-6) | no violation | +0.443 ns at ss, +0.035 ns at ff | met | run 17 |
| Insertion delay | <= 3.2 ns | 2.834 ns from clk_hi and from clk_lo, 2.590 ns from scan_clk, 1.342 ns from aclk at ss; 1.652 ns at tt and 1.144 ns at ff at most | met | run 17 |
| Skew, clk_rc and aclk | <= 0.6 ns | clk_rc 0.410 ns at ss, 0.259 ns at tt, 0.179 ns at ff, SRAM clock pins included; aclk 0.022 ns | met | run 17 |
| Full/legacy insertion difference at port registers | <= 0.25 ns | -0.009 ns at ss, -0.007 ns at tt, -0.006 ns at ff | met | run 17 |
| Static IR drop | <= 3% a rail (limit of sign-off 5%) | 1.21% on VDD and 1.11% on VSS | met | run 17 |
| Global route | no overflow | 0 | met | run 14 |
| Floorplan targets | channels, pins, orientation, chains, clock taps off the macros | 124 checks pass, every macro channel 45 um or more, chains of 1,680 to 1,681 | met | run 17 |
| Routing and LVS | clean | sign-off's routing (6 of 6) and LVS (12 of 12) items pass | met | run 17 |
| Antennas | clean | sign-off's antenna item passes (1 of 1), and the router's checker finds no net over the rule | met | run 17 |
| DRC of the GDS | clean | sign-off's DRC items pass (3 of 3), the SRAMs as black boxes | met | run 17 |
| Equivalence of the final netlist | every register proved | 6 of 6 equivalence items pass (compared with scan_en at 0) | met | run 17 |
| Power on the workload | grid sized for 85 mA a rail | 269.5 mW on the workload; sign-off's power items pass (6 of 6) and IR holds | met | run 17 |
| Slew and capacitance | Liberty and SDC limits | sign-off's electrical items pass (28 of 28) in every mode at ss, tt and ff | met | run 17 |
| Clock slew at tt | <= 150 ps | sign-off's clock items pass (21 of 21) | met | run 17 |
| Die area | at most 5,350,000 um2 | 2925.60 x 1828.50 um, 5,349,460 um2 | met | run 17 |
| Placed instances | about 37,000 (an estimate) | estimate corrected to about 76,000 synthesized and 91,500 routed cells (doc/plan.rst, Size), counted on run 15; run 17's repair pass added 71 cells and removed 1,079 diodes | estimate corrected | run 15, run 17 |

## Closed and open

Closed, on run 17's final layout where a layout is concerned: the specification, interface document and review
table; the reference model and its cases; the full-size RTL of every unit; the sign-off bench with its throughput
figure, coverage and mutants, the review-case tests and the unit tests; the rate-switch, four-state reset, scan
shift, clock measurement, capture-hold and routed rate-switch scripts; constraints for the three modes and capture;
the flow to GDS with scripted floorplan, pins, power grid, scan, SRAM read-data buffers, clock roots, the scripted
spine and H-tree clock trees and antenna repair, the ECO stage and its repair pass; sign-off of the final layout
(`SIGNOFF PASS`), with timing in every mode at every corner, slew and capacitance, antennas, equivalence, LVS,
routing, DRC, IR drop and the gate-level bench; shift and capture hold; the clock insertion cap (2.834 ns at ss
against 3.2 ns), clk_rc and aclk skew, port-register balance, the floorplan and scan targets.

Open:

- The rate-switch phase on the routed clock path: 5.957 ns against 6.0 ns at the clk_rc far sink at ss on run
  17's final layout (`signoff/pending`). The mux adds no short phase, and the shortfall is the tree's duty-cycle
  distortion, since the requirement's 6.0 ns is exactly half a clk_hi period (tests/rate_switch_gate/README.rst).
- One clean `make signoff`. Run 17's layout came from three runs of the flow. In one piece the run would take about
  10 hours 20 minutes: the base layout 4 hours, the ECO round 3 hours 20 minutes, the two repair passes 1 hour 50
  minutes and sign-off 75 minutes. A clean rebuild of `2ad64fb` was started in a fresh clone at 8 threads. Its
  base layout's netlist, routed database and DEF are byte for byte those of run 14 (runs/r17). It was stopped when
  this working session ended, in its ECO round. The machine has since been replaced, and run 17's layout and its
  build folder are gone. On the new machine a clean rebuild of `1e2fc8f` reached global route in 41 minutes, against
  1 hour 47 minutes in run 14, with the same repair and clock-tree counts (runs/r18). Later stages were not run, so
  the time of a whole clean `make signoff` on this machine is not known.
- The hand-off views of run 17's final layout are written and each read back once (runs/r17). The read-back fails on
  one of 1,254 Liberty arcs at ss, `s_axi_rdata[0]`, 33.4 ps off the flat analysis against a 20 ps tolerance (Known
  weaknesses). The integration figures (`doc/integration_figures.rst`) are remade from run 17.
- CI passed at `f6ff318` in 16.5 minutes, from a fresh clone with an empty `HOME`. Later commits change only
  documents and run records.

Known weaknesses:

- The base flow keeps no slew or capacitance margin before routing and buffers no long net at the specification's
  500 um. `repair_design -max_wire_length` ended the tree step with signal 11, a 20% margin made the global-route
  repair far too slow, and a second antenna repair followed by an estimate stopped with EST-0104 (runs/r13). The
  ECO stage's repair to 0.45 ns on sign-off's extraction and the repair pass are the only margins.
- The base flow's and the ECO stage's wire buffers on SRAM address and write-data nets land over the SRAMs, and
  legalization moves them up to 128 um, to the nearest row (runs/r15). The repair pass mends the nets that this
  leaves long (buffers at 58 SRAM pins over its two runs), but the cause is not fixed in the flow.
- The ECO round's routing adds antenna diodes after its slew repair and checks no slew afterwards. On run 15 that put
  up to 76 diodes on an SRAM input net. The repair pass took them off, and routing after it added none.
- The detailed router, given a routed layout, left all 50 of its kept clock trunk wires open (under their
  double-width rule) and reported no violation (runs/r16, try 3). The repair pass now routes those nets again from
  their guides, and its stage ends with sign-off's extraction check, which finds open nets.
- Placement repair takes 55 minutes, detailed routing 2 hours, the ECO round 3 hours 20 minutes and the repair pass
  1 hour 50 minutes over its two runs at 8 threads, so a clean `make signoff` takes about 10 hours 20 minutes,
  longer than a working session.
- The repair pass judges the nets it changes on a placement estimate, and only its second run, on sign-off's
  extraction, sees them routed. Nothing in the stage checks the second run's result, so a net that its routing
  slows would first show in sign-off. A buffer at an SRAM pin reconnects the macro, so the pass routes every signal
  net of that SRAM again (279 nets for four buffers in its second run).
- The free clk_rc tree has 32 taps of at most 126 sinks, against about 400 in the plan, because every tree gets
  32 taps. Nothing checks a built tree's loads and slews before repair (CR-9).
- `scan_out[10]` hangs on the net that feeds the output buffer of `s_axi_rdata[0]`, because the ECO stage buffers no
  output port whose driver is already a buffer. The Liberty model's arc to `s_axi_rdata[0]` read 33.4 ps off the flat
  analysis at ss on run 17's views (33.4 ps on run 16's).
- One mutant survives the bench: the sample buffer's write clock inverted, which changes no output that a port can
  show (tests/cases/README.rst).
- The SRAMs have typical timing views only, so every figure through them is an estimate with a 10% derate.

## Releases

No release has been made. Release 1.0 is to be the commit whose clean `make signoff` gives this table's figures,
tagged `v1.0`. Run 17's final layout passes sign-off, but it was not made by one clean run, and the routed
rate-switch phase is still open, so no commit has been tagged and `signoff run --release` has not been run.

## RTL freeze

The RTL was frozen at commit `f261feb`. After that, commit `439fab7` folded each engine's clock gate into its own
scan mux, because DR-04 asks for it once the first clock tree measures more than 3.0 ns and run 09 measured 4.33 ns.
The RTL has been frozen again since `c2821e1`. An RTL change now needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), and
OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen, ImageMagick
(for the run pictures) and Python 3 with NumPy, with the sky130A kit (sky130_fd_sc_hd and the sky130 SRAM macros) in
`$PDK_ROOT`.

## Rebuilding

`make signoff` rebuilds everything from a clean checkout: synthesis, floorplan, placement, the scripted clock trees,
routing, the ECO round and the two runs of its repair pass, the project's own checks and the whole sign-off run, at
`FLOW_CORES=8 SIGNOFF_CORES=8` in runs 14 to 17. There the base layout took 3 hours 57 minutes (run 14), the ECO
round 3 hours 20 minutes (run 15), the repair pass 62 and 47 minutes, and the sign-off run, with the own checks
beside it, 75 minutes, most of them in its DRC (run 17). Each figure holds at that thread count, since the flow's
results repeat exactly only at a fixed one. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: bench, coverage and mutants through sign-off, unit tests, own simulations, the flow through global placement, the floorplan check and the early sign-off run (16.5 minutes at `f6ff318` with `-j 4`) |
| `make bench`, `make coverage`, `make mutants` | `signoff run signoff/walvis_rch.toml --only lock,design,bench`, `--only coverage` and `--only mutants` |
| `make units` | unit tests of every engine unit, the top and the review cases |
| `make sim` | rate-switch and four-state reset simulations on the RTL |
| `make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stage by stage under `build/flow/` |
| `make eco-rounds` | the ECO stage on the routed base layout, against sign-off's extraction of it: the ECO round, then the repair pass on the round's layout and again on its own first result |
| `make eco-fix ECO_FROM=eco ECO_VARIANT=fix` | one run of the repair pass, on the ECO round's layout and sign-off's extraction of it (`ECO_FROM=fix ECO_VARIANT=fix2` for the second) |
| `make signoff` | from a clean build to GDS, the ECO stage, then the whole sign-off run with `make own-checks` beside it |
| `make own-checks` | on a final layout built already: scan shift, clock metrics, capture hold, the simulations and the floorplan check |
| `make rate-switch-gate` | the rate-switch simulation on the final netlist's clock path with routed delays at ss and ff |
| `make views` | hand-off views: GDS, LEF, netlists, Liberty and SPEF for each corner, SDC for each mode, each read back once |
| `make integration-figures` | the layout figures of the integration notes, from what `make signoff` leaves in `build/` |
| `make clock-budget` | the clock insertion budget from the kit's Liberty, and with `TREE_ODB` the built trees against it |
| `make model-long` | the DR-06 model run, 10^6 symbols a track (about 80 minutes, outside CI) |
