#!/usr/bin/env bash
# Frequency combiner unit test under Verilator against the combining rule, then deliberate faults
# that the test must catch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/tf/unit/freq_combine}
bench=$root/tests/unit/freq_combine/tb_freq_combine.sv
mkdir -p "$out"

# Arguments: case name, combiner RTL. Prints the bench's verdict.
simulate() {
    local dir=$out/$1
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tb_freq_combine \
            -Mdir "$dir/obj" -o tb "$bench" "$2" > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED"
        return
    fi
    timeout 300 "$dir/obj/tb" > "$dir/run.log" 2>&1 || true
    grep -E '^(PASS|FAIL)' "$dir/run.log" | tail -1 || echo "NO RESULT"
}

verilator --lint-only -Wall "$root/rtl/rch_freq_combine.sv"

result=$(simulate clean "$root/rtl/rch_freq_combine.sv")
grep -E '^freq_combine' "$out/clean/run.log" || true
echo "clean: $result"
failed=0
[ "$result" = PASS ] || failed=1

# Faults, separated by ~: name, text to replace, replacement
faults=(
    "no_rounding~assign half = 16'((17'd1 << pick_shift) >> 1);~assign half = 16'd0;"
    "inactive_counted~product <= pick_active ? pick_nu * signed'({1'b0, pick_weight}) : 20'sd0;~product <= pick_nu * signed'({1'b0, pick_weight});"
    "weight_unsigned_lost~signed'({1'b0, pick_weight})~signed'(pick_weight)"
    "shift_of_next_scan~total_shift <= scan_shift;~total_shift <= pick_shift;"
    "no_high_saturation~global_freq <= 16'h7fff;~global_freq <= scaled[15:0];"
    "scan_shifted~pick_last <= index == 5'd31;~pick_last <= index == 5'd0;"
)
for fault in "${faults[@]}"; do
    IFS='~' read -r name from to <<< "$fault"
    dir=$out/fault_$name
    mkdir -p "$dir"
    python3 - "$root/rtl/rch_freq_combine.sv" "$dir/rch_freq_combine.sv" "$from" "$to" <<'PY'
import sys
text = open(sys.argv[1]).read()
old, new = sys.argv[3:5]
if text.count(old) != 1:
    sys.exit("fault text not found exactly once: " + old)
open(sys.argv[2], "w").write(text.replace(old, new))
PY
    result=$(simulate "fault_$name" "$dir/rch_freq_combine.sv")
    if [[ $result == FAIL* ]]; then
        echo "fault $name: caught"
    else
        echo "fault $name: NOT caught ($result)"
        failed=1
    fi
done
exit "$failed"
