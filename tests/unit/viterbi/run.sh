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
exit "$failed"
