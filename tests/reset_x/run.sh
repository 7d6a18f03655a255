#!/bin/sh
# Four-state reset check of walvis_rch on Icarus with the PDK's cell models; extra arguments go to the run
set -u
cd "$(dirname "$0")/../.."
out=build/b/reset_x
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/reset_x.vvp" -s reset_x_tb \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/*.v rtl/*.sv tests/reset_x/reset_x_tb.sv \
    > "$out/build.log" 2>&1 || { echo "reset_x: build failed, see $out/build.log"; echo "RESET_X FAIL"; exit 1; }

timeout 600 vvp -n "$out/reset_x.vvp" "$@" > "$out/run.log" 2>&1
grep -v "finish called" "$out/run.log" | tail -25
grep -q "^RESET_X PASS" "$out/run.log" || exit 1
