#!/usr/bin/env bash
# Viterbi unit test: model vectors, Icarus run of every case, fault copies that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/viterbi}
mkdir -p "$out/cases" "$out/faults"

python3 "$root/tests/unit/viterbi/viterbi_model.py" "$out/cases"
python3 "$root/tests/unit/viterbi/viterbi_model.py" --faults "$out/faults"
iverilog -g2012 -o "$out/tb_viterbi.vvp" "$root/tests/unit/viterbi/tb_viterbi.sv" "$root/rtl/rch_viterbi.sv"

failed=0
for case_dir in "$out"/cases/*/; do
    if ! vvp -n "$out/tb_viterbi.vvp" +dir="${case_dir%/}" > "${case_dir%/}.log" 2>&1 || ! grep -q '^PASS' "${case_dir%/}.log"; then
        failed=$((failed + 1))
    fi
    grep -E 'symbols|FAIL' "${case_dir%/}.log" || true
done

# Every fault copy must be caught.
for case_dir in "$out"/faults/*/; do
    if vvp -n "$out/tb_viterbi.vvp" +dir="${case_dir%/}" > "${case_dir%/}.log" 2>&1 && grep -q '^PASS' "${case_dir%/}.log"; then
        echo "fault $(basename "$case_dir") not detected"
        failed=$((failed + 1))
    else
        echo "fault $(basename "$case_dir") detected"
    fi
done
# RTL faults, separated by ~: name, text to replace, replacement. Each copy runs the
# short_disable case, which has track starts at three slot phases and empty slots.
rtl_faults=(
    "survivor_clear_early~s5_fresh ? 128'd0~s4_fresh ? 128'd0"
    "empty_slot_adds~if (s5_valid) begin~if (1'b1) begin"
    "metric_ring_long~localparam int METRIC_LENGTH = 15;~localparam int METRIC_LENGTH = 16;"
    "survivor_pick_early~assign late_survivor = survivor[2];~assign late_survivor = survivor[1];"
)
for fault in "${rtl_faults[@]}"; do
    IFS='~' read -r name from to <<< "$fault"
    dir=$out/rtl_faults/$name
    mkdir -p "$dir"
    python3 - "$root/rtl/rch_viterbi.sv" "$dir/rch_viterbi.sv" "$from" "$to" <<'PY'
import sys
text = open(sys.argv[1]).read()
old, new = sys.argv[3:5]
if text.count(old) != 1:
    sys.exit("fault text not found exactly once: " + old)
open(sys.argv[2], "w").write(text.replace(old, new))
PY
    if iverilog -g2012 -o "$dir/tb_viterbi.vvp" "$root/tests/unit/viterbi/tb_viterbi.sv" "$dir/rch_viterbi.sv" 2> "$dir/build.log" \
            && vvp -n "$dir/tb_viterbi.vvp" +dir="$out/cases/short_disable" > "$dir/run.log" 2>&1 \
            && grep -q '^PASS' "$dir/run.log"; then
        echo "fault $name not detected"
        failed=$((failed + 1))
    elif grep -q '^PASS\|FAIL' "$dir/run.log" 2> /dev/null; then
        echo "fault $name detected"
    else
        echo "fault $name did not run"
        failed=$((failed + 1))
    fi
done
exit "$failed"
