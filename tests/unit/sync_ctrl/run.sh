#!/usr/bin/env bash
# Sync control, byte buffer and byte output unit test under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/sync_ctrl}
mkdir -p "$out"

# The testbench packs flags and bytes into int and logic vectors of other widths on purpose.
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_sync_ctrl -Mdir "$out/obj" \
    "$root/tests/unit/sync_ctrl/tb_sync_ctrl.sv" \
    "$root/rtl/rch_sync_ctrl.sv" \
    "$root/rtl/rch_byte_out.sv" \
    "$root/rtl/rch_byte_buffer.sv" \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" > "$out/build.log" 2>&1

"$out/obj/Vtb_sync_ctrl" > "$out/run.log" 2>&1 || true
grep -E 'words|disabled|expected|FAIL' "$out/run.log" || true
grep -q '^PASS' "$out/run.log"
