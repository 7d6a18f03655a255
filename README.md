# walvis-rch

walvis-rch is the 32-track read channel of a linear tape drive controller, built flat in sky130hd with six SRAM
macros. Two engines of 16 tracks each take the ADC samples of every head track, recover timing and gain per track
with an interpolating timing loop (Mueller-Muller detector, PI filter with loop-delay compensation and cross-track
frequency combining), equalize, detect with an 8-state noise-predictive Viterbi detector, find sync and hand 32-bit
words to the formatter. One layout is meant to close at 83.33 MHz (full rate), 55.56 MHz (legacy rate) and in scan
shift. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings in [doc/design_review.rst](doc/design_review.rst).

![placed layout](runs/layout.png)

*Placement of run 04: the six SRAMs in two rows along the north and south edges, the logic between them.*

**The design is not signed off.** The flow has reached the clock tree and global routing; detailed routing, GDS
and the whole sign-off run have not been made. `signoff run signoff/walvis_rch.toml --only lock,design,bench,mutants`
passes, and the early run passes on the stitched placement.

## Targets and measured results

Function figures come from commit `537947e` (the sign-off bench and the project's own simulations). Layout figures
come from runs 04 and 06, made at commit `5a37ef2`, which has the same RTL except the bridge's payload capture and
the stage splits that followed them (records in [runs/](runs/)).

| Target | Required | Measured | Status | Source |
|---|---|---|---|---|
| Symbol rate, full rate | >= 166.6 Msymbol/s | 166.67 Msymbol/s | met | sign-off bench, `test=workload` |
| Bench runs | all pass | 12 of 12 | met | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | met | `make mutants` |
| Rate switches | 200 each way, phases >= 6.0 ns, switch within 8 clk_lo cycles | 200 each way, 6.000 ns, 52.4 ns | met | `make rate-switch` |
| Four-state reset | no unknown control output | 0 of 756 checks | met | `make reset-x` |
| Setup at ss, full mode | no violation (placement gate: WNS >= -0.6 ns) | -4.04 ns placed before repair, -0.692 ns after the clock tree and repair; -5.70 ns (TNS -1,156 ns) before repair at the current RTL | open | runs 04, 06, 07 |
| Hold at ss and ff | no violation | repaired in the flow to +0.05 ns; not measured per corner | open | run 06 |
| Insertion delay | <= 3.2 ns | not measured | open | no script yet |
| Skew, clk_rc and aclk | <= 0.6 ns | not measured | open | no script yet |
| Full/legacy insertion difference at port registers | <= 0.25 ns | not measured | open | no script yet |
| Static IR drop | <= 3% a rail | not measured; scaled estimate 1.6% | open | run 05 |
| Power on the workload | grid sized for 85 mA a rail | about 153 mA a rail (estimate) | open | run 05 |
| Scan | 16 chains, clock gate per engine | 16 chains of 1,638 to 1,639 flops, 3 lockup latches | met at placement | run 03 |
| Placed instances | about 37,000 | 84,777 cells and 51,656 taps | over | run 04 |
| Synthesized cells | at most 1.5 x 74,000 | 78,031 | met | run 01 |
| Global route | no overflow | overflow 27 at the north SRAMs' die-side edge | open | run 06 |

## Closed and open

Closed: the specification, interface document and review table; the reference model and its cases; the full-size
RTL of every unit; the sign-off bench with its throughput figure, mutants, the review-case tests and the unit tests;
the rate-switch and four-state reset simulations; constraints for the three modes; the flow through placement with
scan stitching; CI.

Open, each with its figure and cause in [signoff/pending](signoff/pending): setup at ss after placement, the global
route overflow at the north SRAMs, the power grid against the measured power, the size against the estimate, the
clock-tree targets and their script, the scan shift simulation, the capture-mode hold check, and every check that
needs the routed database.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), and
OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy, with the
sky130A kit (sky130_fd_sc_hd and the sky130 SRAM macros) in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of CI: bench and mutants through sign-off, unit tests, own simulations, the flow through global placement, the floorplan check and the early sign-off run (about 45 minutes on 8 cores) |
| `make bench`, `make mutants` | `signoff run signoff/walvis_rch.toml --only lock,design,bench` and `--only mutants` |
| `make units` | unit tests of every engine unit, the top and the review cases |
| `make sim` | rate-switch and four-state reset simulations |
| `make gplace`, `make place`, `make groute` | the flow to stitched global placement, to detailed placement, and through the clock tree to global route, under `build/flow/` |
| `make model-long` | the DR-06 model run, 10^6 symbols a track (about 80 minutes, outside CI) |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a cache folder.
