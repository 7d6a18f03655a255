#!/usr/bin/env bash
# Sync control, byte buffer and byte output unit test under Verilator, slot by slot against the
# reference model, then deliberate faults that the test must catch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/sc/unit/sync_ctrl}
bench=$root/tests/unit/sync_ctrl
mkdir -p "$out"

verilator --lint-only -Wall "$root/rtl/rch_sync_ctrl.sv"

# Arguments: case name, sync control RTL. Prints PASS or the first failure.
simulate() {
    local dir=$out/$1
    mkdir -p "$dir"
    # The testbench packs flags and bytes into int and logic vectors of other widths on purpose.
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
            --top-module tb_sync_ctrl -Mdir "$dir/obj" \
            "$bench/tb_sync_ctrl.sv" "$2" \
            "$root/rtl/rch_byte_out.sv" \
            "$root/rtl/rch_byte_buffer.sv" \
            "$root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED"
        return
    fi
    timeout 300 "$dir/obj/Vtb_sync_ctrl" > "$dir/run.log" 2>&1 || true
    if ! grep -q '^PASS' "$dir/run.log"; then
        grep -v '^slot' "$dir/run.log" > "$dir/messages.log" || true
        grep -m 1 -E 'FAIL|expected|acquire|restart|never' "$dir/messages.log" || echo "FAIL: no verdict"
        return
    fi
    if ! python3 "$bench/compare_model.py" "$dir/run.log" > "$dir/model.log" 2>&1; then
        echo "FAIL: $(head -1 "$dir/model.log")"
        return
    fi
    echo PASS
}

result=$(simulate clean "$root/rtl/rch_sync_ctrl.sv")
grep -E 'words|disabled' "$out/clean/run.log" || true
tail -1 "$out/clean/model.log" 2>/dev/null || true
echo "clean: $result"
failed=0
[ "$result" = PASS ] || failed=1

python3 "$bench/faults.py" "$root/rtl/rch_sync_ctrl.sv" "$out/faults" > "$out/faults.txt"
while read -r name; do
    result=$(simulate "fault_$name" "$out/faults/$name/rch_sync_ctrl.sv")
    if [[ $result == PASS ]]; then
        echo "fault $name: NOT caught"
        failed=1
    else
        echo "fault $name: caught ($result)"
    fi
done < "$out/faults.txt"
exit "$failed"
