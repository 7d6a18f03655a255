#!/usr/bin/env bash
# Timing loop unit test under Verilator, then deliberate faults that the test must catch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/rt/unit/timing_loop}
mkdir -p "$out"

models="$root/rtl/rch_loop_history.sv $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
bench=$root/tests/unit/timing_loop/tb_timing_loop.sv

# Arguments: case name, timing loop RTL. Prints the bench's last verdict.
simulate() {
    local dir=$out/$1
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_timing_loop \
            -Mdir "$dir/obj" -o tb "$bench" "$2" $models > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED"
        return
    fi
    timeout 300 "$dir/obj/tb" > "$dir/run.log" 2>&1 || true
    grep -E '^(PASS|FAIL)' "$dir/run.log" | tail -1 || echo "NO RESULT"
}

verilator --lint-only -Wall "$root/rtl/rch_timing_loop.sv"

result=$(simulate clean "$root/rtl/rch_timing_loop.sv")
grep -E '^timing_loop' "$out/clean/run.log" || true
echo "clean: $result"
failed=0
[ "$result" = PASS ] || failed=1

# Faults, separated by ~: name, text to replace, replacement
faults=(
    "delay_never_updated~delay_used <= delay;~delay_used <= delay_used;"
    "phase_ring_short~localparam int PHASE_ENTRIES = 16 - 3;~localparam int PHASE_ENTRIES = 16 - 4;"
    "sum_ring_long~localparam int SUM_ENTRIES = 16 - 1;~localparam int SUM_ENTRIES = 16;"
    "index_ring_short~localparam int INDEX_ENTRIES = 16 - 2;~localparam int INDEX_ENTRIES = 16 - 3;"
    "empty_slot_updates~integrator[PHASE_ENTRIES - 1] <= error_valid ? integrator_next : error_integrator;~integrator[PHASE_ENTRIES - 1] <= integrator_next;"
    "fresh_unmasked~fresh[1] || !input_enabled};~fresh[1]};"
    "fill_unmasked~past_count[0] <= track_enable[next_track] ? past_count[1] : '0;~past_count[0] <= past_count[1];"
)
for fault in "${faults[@]}"; do
    IFS='~' read -r name from to <<< "$fault"
    dir=$out/fault_$name
    mkdir -p "$dir"
    python3 - "$root/rtl/rch_timing_loop.sv" "$dir/rch_timing_loop.sv" "$from" "$to" <<'PY'
import sys
text = open(sys.argv[1]).read()
old, new = sys.argv[3:5]
if text.count(old) != 1:
    sys.exit("fault text not found exactly once: " + old)
open(sys.argv[2], "w").write(text.replace(old, new))
PY
    result=$(simulate "fault_$name" "$dir/rch_timing_loop.sv")
    if [[ $result == FAIL* ]]; then
        echo "fault $name: caught"
    else
        echo "fault $name: NOT caught ($result)"
        failed=1
    fi
done
exit "$failed"
