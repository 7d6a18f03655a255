#!/bin/sh
# Unit tests of the top-level clocking, bridge and registers, on Verilator and Icarus
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/unit/top}
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cells="$kit/primitives.v $kit/sky130_fd_sc_hd.v"
defines="-DFUNCTIONAL -DUNIT_DELAY="
status=0

run() {
    name=$1
    shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $defines \
        tests/unit/top/kit_models.vlt $cells "$@" --top-module "$name" \
        -Mdir "$out/$name.verilator" -o "$name" > "$out/$name.verilator.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "$name verilator: BUILD FAIL"
        status=1
    else
        timeout 300 "$out/$name.verilator/$name" > "$out/$name.verilator.run" 2>&1
        if grep -q "^TEST PASS" "$out/$name.verilator.run" && ! grep -q "^ERROR" "$out/$name.verilator.run"; then
            echo "$name verilator: PASS"
        else
            echo "$name verilator: FAIL"
            status=1
        fi
    fi

    iverilog -g2012 $defines -o "$out/$name.vvp" -s "$name" $cells "$@" > "$out/$name.icarus.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "$name icarus: BUILD FAIL"
        status=1
    else
        timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.icarus.run" 2>&1
        if grep -q "^TEST PASS" "$out/$name.icarus.run" && ! grep -q "^ERROR" "$out/$name.icarus.run"; then
            echo "$name icarus: PASS"
        else
            echo "$name icarus: FAIL"
            status=1
        fi
    fi
}

run tb_clock_mux rtl/rch_clock_mux.sv tests/unit/top/tb_clock_mux.sv
run tb_fmt_port rtl/rch_fmt_port.sv tests/unit/top/tb_fmt_port.sv
run tb_top_smoke tb/models/*.v rtl/*.sv tests/unit/top/tb_top_smoke.sv

exit $status
