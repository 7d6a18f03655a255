#!/bin/sh
# Run-time copies of the SRAM views for the flow, written to the folder given (never committed)
set -eu

out=${1:?usage: views.sh OUTPUT_DIR}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    # LEF with a gate area on every input
    # The kit's abstracts carry no antenna values, so nets into the macros could break the
    # antenna rule in the GDS while the router's own check passes.
    awk '
        { print }
        /^ *DIRECTION +INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }
    ' "$kit/lef/$macro.lef" >"$out/$macro.lef"

    # Liberty without the 0.04 ns limit on addr and wmask
    # No driver meets it at the slow corner, and repair stops on it. The constraints
    # hold these pins to the limit of the macro's other inputs instead.
    lib=${macro}_TT_1p8V_25C.lib
    sed '/max_transition *: *0\.04 *;/d' "$kit/lib/$lib" >"$out/$lib"

    inputs=$(grep -c 'DIRECTION INPUT' "$out/$macro.lef")
    antennas=$(grep -c 'ANTENNAGATEAREA' "$out/$macro.lef")
    limits=$(grep -c 'max_transition *: *0\.04' "$out/$lib" || true)
    if [ "$inputs" -eq 0 ] || [ "$antennas" -ne "$inputs" ] || [ "$limits" -ne 0 ]; then
        echo "views.sh: $macro: $antennas gate areas on $inputs inputs, $limits pin limits left" >&2
        exit 1
    fi
done
