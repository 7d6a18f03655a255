#!/usr/bin/env bash
# Timing loop unit test under Verilator, a slot-by-slot comparison with the reference model, then deliberate
# faults that the test must catch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/tl/unit/timing_loop}
mkdir -p "$out"

models="$root/rtl/rch_loop_history.sv $root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
bench=$root/tests/unit/timing_loop/tb_timing_loop.sv

# Arguments: case name, timing loop RTL. Prints the bench's last verdict. The slot trace goes to trace.txt.
simulate() {
    local dir=$out/$1
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_timing_loop \
            -Mdir "$dir/obj" -o tb "$bench" "$2" $models > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED"
        return
    fi
    timeout 300 "$dir/obj/tb" +trace="$dir/trace.txt" > "$dir/run.log" 2>&1 || true
    grep -E '^(PASS|FAIL)' "$dir/run.log" | tail -1 || echo "NO RESULT"
}

verilator --lint-only -Wall "$root/rtl/rch_timing_loop.sv"

result=$(simulate clean "$root/rtl/rch_timing_loop.sv")
grep -E '^timing_loop' "$out/clean/run.log" || true
echo "clean: $result"
failed=0
[ "$result" = PASS ] || failed=1

if ! python3 "$root/tests/unit/timing_loop/compare_model.py" "$out/clean/trace.txt" > "$out/clean/model.log" 2>&1; then
    failed=1
fi
grep -E '^timing_loop|^slot' "$out/clean/model.log" || true
echo "model comparison: $(tail -1 "$out/clean/model.log")"

# Faults, separated by ~: name, text to replace, replacement
faults=(
    "delay_never_updated~delay_used <= delay;~delay_used <= delay_used;"
    "phase_ring_short~localparam int PHASE_ENTRIES = 16 - 3;~localparam int PHASE_ENTRIES = 16 - 4;"
    "sum_ring_long~localparam int SUM_ENTRIES = 16 - 1;~localparam int SUM_ENTRIES = 16;"
    "index_ring_short~localparam int INDEX_ENTRIES = 16 - 2;~localparam int INDEX_ENTRIES = 16 - 3;"
    "empty_slot_updates~integrator[PHASE_ENTRIES - 1] <= error_valid ? integrator_next : error_integrator;~integrator[PHASE_ENTRIES - 1] <= integrator_next;"
    "fresh_unmasked~fresh[1] || !input_enabled};~fresh[1]};"
    "fill_unmasked~past_count[0] <= track_enable[next_track] ? past_count[1] : '0;~past_count[0] <= past_count[1];"
    "correction_truncated~+ 18'(correct_correction[0]);~+ 18'(1'b0);"
    "proportional_truncated~+ 20'(error_proportional_round);~+ 20'(1'b0);"
    "integral_truncated~+ 19'(error_integral_round);~+ 19'(1'b0);"
    "acquire_uses_global~select_use_global <= (combine_on && !acquiring) || !eq_valid;~select_use_global <= combine_on || !eq_valid;"
    "acquire_on_slicer~end else if (acquiring) begin~end else if (1'b0) begin"
    "empty_slot_sum~select_global <= eq_valid ? global_freq : '0;~select_global <= global_freq;"
    "restart_late~restart_pending[eq_track] || restart[eq_track] || delay_changed;~restart_pending[eq_track];"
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
