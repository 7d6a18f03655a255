# walvis-rch

walvis-rch is the 32-track read channel of a linear tape drive controller, built flat in sky130hd with six SRAM
macros. Two engines of 16 tracks each take the ADC samples of every head track, recover timing and gain per track
with an interpolating timing loop (Mueller-Muller detector, PI filter with loop-delay compensation and cross-track
frequency combining), equalize, detect with an 8-state noise-predictive Viterbi detector, find sync and hand 32-bit
words to the formatter. One layout is meant to close at 83.33 MHz (full rate), 55.56 MHz (legacy rate) and in scan
shift. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings in [doc/design_review.rst](doc/design_review.rst).

![placed layout](runs/layout.png)

**The design is not signed off.** The flow reaches global placement and global route; clock tree, detailed
routing, GDS and the full sign-off run have not been made yet.

## Targets and measured results

Figures come from commit `FIGURES_COMMIT` and the runs named in the last column (records in [runs/](runs/)).

| Target | Required | Measured | Status | Source |
|---|---|---|---|---|
| Symbol rate, full rate | >= 166.6 Msymbol/s | 166.67 Msymbol/s | met | sign-off bench, run `test=workload` |
| Bench runs (10) | all pass | 10 of 10 | met | `make bench` |
| Rate switches | 200 each way, phases >= 6.0 ns, switch <= 8 clk_lo | 200/200, 6.000 ns, 52.4 ns | met | `make rate-switch` |
| Four-state reset | no unknown control output | 0 unknown | met | `make reset-x` |
| Setup at ss, full mode, placed | WNS >= -0.6 ns (placement gate) | PLACED_WNS | PLACED_STATUS | run 02 |
| Hold at ss and ff | no violation | not measured | open | needs the clock tree |
| Insertion delay | <= 3.2 ns | not measured | open | needs the clock tree |
| Skew, clk_rc and aclk | <= 0.6 ns | not measured | open | needs the clock tree |
| Full/legacy insertion difference at port registers | <= 0.25 ns | not measured | open | needs the clock tree |
| Static IR drop | <= 3% per rail | not measured | open | needs the routed grid and power |
| Scan | 16 chains, clock gate per engine | CHAINS | CHAINS_STATUS | run 02 |
| Placed instances | about 37,000 | PLACED_INSTANCES | over | run 02 |
| Synthesized cells | <= 111,000 (1.5 x 74,000) | SYNTH_CELLS | met | run 02 |

## Closed and open

Closed: specification and interface, reference model and generated cases, full-size RTL of every unit, the
sign-off bench (lock, design and bench pass), the rate-switch and four-state reset simulations, constraints for
the three modes, the flow through placement.

Open: the items in [signoff/pending](signoff/pending), each with its figure and cause.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), and
OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy, with the
sky130A kit (sky130_fd_sc_hd and the sky130 SRAM macros) in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of CI: bench and mutants through sign-off, unit tests, own simulations, the flow through global placement, the floorplan check and the early sign-off run |
| `make bench` | `signoff run signoff/walvis_rch.toml --only lock,design,bench` |
| `make units` | unit tests of every engine unit and of the top |
| `make sim` | rate-switch and four-state reset simulations |
| `make place`, `make groute` | the flow to placement and to global route, under `build/flow/` |
| `make model-long` | DR-06 model run, 10^6 symbols a track (about 40 minutes, outside CI) |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a cache folder. A run of the flow empties nothing else.
