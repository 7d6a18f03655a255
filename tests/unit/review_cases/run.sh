#!/bin/sh
# Directed cases of the second design review on walvis_rch, Icarus with the PDK's cell models
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/rc/review_cases}
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=${RTL_DIR:-rtl}
cases=${*:-r2_1 r2_2 r2_3 r2_4 r2_5}
status=0

# The Verilator build of the kit's reset synchronizer flops releases on the first edge, so only Icarus is used.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/review_cases.vvp" -s tb_review_cases \
        "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/*.v "$rtl"/*.sv \
        tests/unit/review_cases/tb_review_cases.sv > "$out/build.log" 2>&1; then
    for name in $cases; do
        echo "$name: FAIL (build, see $out/build.log)"
    done
    exit 1
fi

for name in $cases; do
    timeout 1800 vvp -n "$out/review_cases.vvp" +case="$name" > "$out/$name.log" 2>&1
    if grep -q "^CASE $name PASS" "$out/$name.log" && ! grep -q "^ERROR" "$out/$name.log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL (see $out/$name.log)"
        grep "^ERROR" "$out/$name.log" | head -5
        status=1
    fi
done

exit $status
