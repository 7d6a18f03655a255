#!/usr/bin/env bash
# Sample read unit test under Verilator, then deliberate faults that the test must catch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/rt/unit/sample_read}
mkdir -p "$out"

models="$root/rtl/rch_sample_buffer.sv $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# Arguments: case name, testbench, sample read RTL. Prints the bench's last line.
simulate() {
    local dir=$out/$1
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_sample_read \
            -Mdir "$dir/obj" -o tb "$2" "$3" $models > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED"
        return
    fi
    timeout 300 "$dir/obj/tb" > "$dir/run.log" 2>&1 || true
    grep -E '^(PASS|FAIL)' "$dir/run.log" | tail -1 || echo "NO RESULT"
}

verilator --lint-only -Wall "$root/rtl/rch_sample_read.sv"

bench=$root/tests/unit/sample_read_rtl/tb_sample_read.sv
result=$(simulate clean "$bench" "$root/rtl/rch_sample_read.sv")
grep -E '^sample_read' "$out/clean/run.log" || true
echo "clean: $result"
failed=0
[ "$result" = PASS ] || failed=1

# Faults, separated by ~: name, file (rtl or bench), text to replace, replacement
faults=(
    "no_low_reread~rtl~assign read_low = enabled && kept_high && straddle;~assign read_low = 1'b0;"
    "step_ring_entry~rtl~localparam int STEP_AHEAD = 16 - STEP_RETURN;~localparam int STEP_AHEAD = 17 - STEP_RETURN;"
    "no_disable_clear~rtl~position[15] <= enabled ? position[0] : '0;~position[15] <= position[0];"
    "kept_word_ring~rtl~kept_word[15] <= data_keep ? data_word : kept_word[0];~kept_word[14] <= data_keep ? data_word : kept_word[0];"
    "late_step~bench~always @(negedge clk) begin\n        tl_valid = line_valid[11];\n        tl_track = line[11][22:19];\n        tl_step = line[11][18:0];~always @(negedge clk) begin\n        tl_valid = line_valid_late;\n        tl_track = line_late[22:19];\n        tl_step = line_late[18:0];\n    end\n    logic line_valid_late;\n    logic [23:0] line_late;\n    always @(posedge clk) begin\n        line_valid_late <= line_valid[11];\n        line_late <= line[11];"
)
for fault in "${faults[@]}"; do
    IFS='~' read -r name target from to <<< "$fault"
    dir=$out/fault_$name
    mkdir -p "$dir"
    rtl=$root/rtl/rch_sample_read.sv
    tb=$bench
    if [ "$target" = rtl ]; then
        source_file=$rtl
        rtl=$dir/rch_sample_read.sv
        copy=$rtl
    else
        source_file=$bench
        tb=$dir/tb_sample_read.sv
        copy=$tb
    fi
    python3 - "$source_file" "$copy" "$from" "$to" <<'PY'
import sys
text = open(sys.argv[1]).read()
old, new = (argument.replace("\\n", "\n") for argument in sys.argv[3:5])
if text.count(old) != 1:
    sys.exit("fault text not found exactly once: " + old)
open(sys.argv[2], "w").write(text.replace(old, new))
PY
    result=$(simulate "fault_$name" "$tb" "$rtl")
    if [[ $result == FAIL* ]]; then
        echo "fault $name: caught"
    else
        echo "fault $name: NOT caught ($result)"
        failed=1
    fi
done
exit "$failed"
