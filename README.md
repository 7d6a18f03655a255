# walvis-rch

walvis-rch is the 32-track read channel of a linear tape drive controller, built flat in sky130hd with six SRAM
macros. Two engines of 16 tracks each take the ADC samples of every head track, recover timing and gain per track
with an interpolating timing loop (Mueller-Muller detector, PI filter with loop-delay compensation and cross-track
frequency combining), equalize, detect with an 8-state noise-predictive Viterbi detector, find sync and hand 32-bit
words to the formatter. One layout is meant to close at 83.33 MHz (full rate), 55.56 MHz (legacy rate) and in scan
shift. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings in [doc/design_review.rst](doc/design_review.rst).

![routed layout](runs/layout.png)

*Routed layout of run 12's first ECO round (variant `eco`): the six SRAMs in two rows along the north and south
edges, the logic between them, 2925.60 x 1828.50 um.*

**The design is not signed off.** The full-size design is routed to GDS, repaired by an ECO round that routes every
net again, and the whole sign-off has run on it in all three modes at every corner: 26 checks pass, every timing item
passes (setup +0.023 ns, hold +0.041 ns), and the verdict is open on slew (201 pins at ss, 5 SRAM output loads) and
one clock pin 0.19 ps over its slew limit at tt (the run read FAIL only on the pending row of hold, which it showed
obsolete and which is now removed). The clock insertion target is missed after three tree structures. A second ECO
round aimed at the slew and clock items (`make eco-rounds ECO_FINAL=eco2`) routed, but sign-off read it worse
(setup -0.195 ns, three antenna nets, 266 slew pins), so round one's layout stays the signed-off one (table below,
[signoff/pending](signoff/pending) and [runs/r12](runs/r12_eco_rounds.rst)).

## Targets and measured results

The RTL is frozen at commit `c2821e1` (see RTL freeze). Layout figures come from run 12: run 11's base layout (RTL
and flow of `c2821e1`) repaired by the ECO round of `0fd3345` with the port-net naming of `06e5bfe`, and
`signoff run signoff/walvis_rch.toml -D variant=eco --record` on that layout with the configuration of `d95941c`.
Bench, coverage, mutant and gatesim figures come from the same sign-off run, the rate-switch and reset figures from
the RTL of `c2821e1`. Records are in [runs/](runs/).

| Target | Required | Measured | Status | Source |
|---|---|---|---|---|
| Symbol rate, full rate | >= 166.6 Msymbol/s | 166.67 Msymbol/s | met | sign-off bench, `test=workload` |
| Bench runs | all pass | 12 of 12, on the RTL and on the final netlist (gatesim) | met | run 12 |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.2% of branches | met | run 12 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | met | run 12 |
| Rate switches | 200 each way, phases >= 6.0 ns, switch within 8 clk_lo cycles | 200 each way, 6.000 ns | met | `make rate-switch` |
| Four-state reset | no unknown control output | 0 unknown in 783 checks | met | `make reset-x` |
| Scan shift | every chain shifts | 16 chains of 1,680 or 1,681 flops, no mismatch | met | run 12, final netlist |
| Setup at ss | no violation | +0.023 ns | met | run 12 |
| Hold at ss, tt and ff | no violation | +0.041 ns, every mode | met | run 12 |
| Capture-mode hold (R2-6) | no violation | +0.233 ns at ss, +0.020 ns at ff | met | run 12 |
| Insertion delay | <= 3.2 ns | 4.43 ns at ss (clk_hi); 4.44 ns clk_lo, 4.52 ns scan_clk, 4.40 ns aclk at ss | open | run 12 |
| Skew, clk_rc and aclk | <= 0.6 ns | clk_rc 0.575 ns at ss, 0.182 ns at ff; aclk 0.027 ns | met | run 12 |
| Full/legacy insertion difference at port registers | <= 0.25 ns | -0.006 ns at ss, -0.005 ns at ff | met | run 12 |
| Static IR drop | <= 3% a rail (limit of sign-off 5%) | 1.37% on VDD, 1.27% on VSS | met | run 12 |
| Global route | no overflow | 0 | met | runs 08, 09, 11 and 12 |
| Floorplan targets | channels, pins, orientation, chains | every macro channel 45 um or more (north row 45.70 um), chains balanced | met | run 11, `6_final.odb` |
| Routing, antennas, LVS | clean | no router violation, no antenna violation, LVS clean | met | run 12 |
| DRC of the GDS | clean | 0 violations (SRAMs as the kit's black boxes, density not checked) | met | run 12 |
| RTL proof of the final netlist | every register proved | 26,975 of 26,977 next states proved, the other 2 (slot_match_one and slot_match_zero of one engine) rest on 64 random runs of 20,000 cycles; every clock, reset, output and macro input proved | met | run 12 |
| Power on the workload | grid sized for 85 mA a rail | 298.1 mW, IR still met | over the plan's estimate | run 12 |
| Slew and ports | Liberty and SDC limits, a buffer at every port | 201 pins over 0.5 ns at ss, 1 at tt; 5 SRAM outputs over 27.56 fF; every port buffered | open | run 12 |
| Clock slew at tt | <= 150 ps | 150.19 ps on 1 of 26,919 sinks | open | run 12 |
| Placed instances | about 37,000 | 91,520 cells and 52,036 taps | over | run 12 |

## Closed and open

Closed: the specification, interface document and review table; the reference model and its cases; the full-size
RTL of every unit, with each engine's clock gate folded into its own scan mux (DR-04); the sign-off bench with its
throughput figure, coverage and mutants in CI, the review-case tests and the unit tests; the rate-switch, four-state
reset, scan shift, clock measurement and capture-hold scripts; constraints for the three modes and capture; the flow
to GDS with scripted floorplan, pins, power grid, scan, clock port buffers, clock roots at mid-south, the met4 trunk
rule and balanced trees; synthesis that keeps the RTL's register names; the ECO round that repairs slew, setup, hold
in shift and capture mode and the ports, then routes every net again; setup and hold in every mode at every corner
on the routed layout; capture-mode hold; clk_rc and aclk skew and port-register balance; global route without
overflow; the routed layout with no router or antenna violation, DRC and LVS clean; static IR within limits; the
RTL proof of the final netlist.

Open, each with its figure and cause in [signoff/pending](signoff/pending): slew on 201 pins at ss and five SRAM
output loads, one clock sink 0.19 ps over the clock slew limit at tt, the clock insertion target (4.43 ns against
3.2 ns after three tree structures), and the size against the 37,000-instance estimate. A second ECO round
(`make eco-rounds ECO_FINAL=eco2`: slew to 0.45 ns, a buffer at each SRAM output, the clock net of that sink
split) did not converge: routing every net again moved other pins over, and it lost setup and antenna cleanliness
(run 12). The hand-off views were written for round one's layout by the commands of `make views`, and not checked
further. The sign-off record
(`runs/signoff.csv`) holds the figures of run 12's first round.

Known weaknesses: two mutants survive the bench (the rate mux's side-a enable term stuck, the sample buffer's write
clock inverted), since neither changes any output the bench sees; the clock tree is TritonCTS's below the placed
roots and trunks, six buffer levels deep; the SRAMs have typical timing views only, so every figure through them is
an estimate with a 10% derate; the ECO round's legalization moved one cell by 213 um in run 12, not traced. The ECO
round as committed now carries the second round's changes (slew repaired to 0.45 ns, a buffer at each SRAM output
over its limit, the typical-corner clock split, detailed routing in a session of its own); run 12's round one was
made by the round of `0fd3345` and the port-net naming of `06e5bfe`, and the committed round has not been run as a
first round, so `make signoff` from a clean checkout is not known to give run 12's layout.

## RTL freeze

The RTL was frozen at commit `f261feb`. After that, commit `439fab7` folded each engine's clock gate into its own
scan mux, because DR-04 asks for it once the first clock tree measures more than 3.0 ns and run 09 measured 4.33 ns.
The RTL is frozen again at `c2821e1`. From here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), and
OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen and
Python 3 with NumPy, with the sky130A kit (sky130_fd_sc_hd and the sky130 SRAM macros) in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of CI: bench, coverage and mutants through sign-off, unit tests, own simulations, the flow through global placement, the floorplan check and the early sign-off run (CI runs it with `-j 3`: 17.9 minutes in a clean clone of `4a9a62a` while an ECO round shared the machine) |
| `make bench`, `make coverage`, `make mutants` | `signoff run signoff/walvis_rch.toml --only lock,design,bench`, `--only coverage` and `--only mutants` |
| `make units` | unit tests of every engine unit, the top and the review cases |
| `make sim` | rate-switch and four-state reset simulations |
| `make gplace`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stage by stage under `build/flow/` |
| `make eco` | one ECO round on a routed layout: `ECO_FROM` (default `base`) to `ECO_VARIANT` (default `eco`), against sign-off's extraction of its input |
| `make eco-rounds` | the ECO round of the signed-off layout (base to `eco`); with `ECO_FINAL=eco2` also a second round, `eco` to `eco2` |
| `make signoff` | from a clean build to GDS, the ECO round, the scan shift, clock measurement and capture-hold scripts, the floorplan check, then the whole sign-off run of `eco` (about 5 hours on 8 to 10 cores) |
| `make views` | hand-off views: GDS, LEF, netlist, Liberty and SPEF for each corner, SDC for each mode |
| `make model-long` | the DR-06 model run, 10^6 symbols a track (about 80 minutes, outside CI) |

`build/` may be a link to a cache folder.
