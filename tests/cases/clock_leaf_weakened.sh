#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... MACRO_LIBS=... tests/cases/clock_leaf_weakened.sh FINAL.def FINAL.spef FOLDER
set -e
final=$1
spef=$2
folder=$3
mkdir -p "$folder"

# five leaf buffers of the trees become the weakest clock buffer, late on their registers
awk 'count < 5 && $2 ~ /^clkbuf_leaf_/ && $3 ~ /^sky130_fd_sc_hd__clkbuf_/ { $3 = "sky130_fd_sc_hd__clkbuf_1"; count++ } { print }' \
    "$final" > "$folder/leaf_weakened.def"
test "$(grep -c 'clkbuf_leaf_.* sky130_fd_sc_hd__clkbuf_1 ' "$folder/leaf_weakened.def")" -ge 5

# the layout passes at ss, so the report must fail on skew alone. At tt five weakened leaves gave the release
# 1.3 layout a pix skew of 0.530 ns, under the 0.6 ns limit.
if DEF="$folder/leaf_weakened.def" SPEF="$spef" CORNER=ss MODE=func $PNR_RUN scripts/clock_report.tcl \
        > "$folder/leaf_weakened.log" 2>&1; then
    echo "clock report passed a tree with weakened leaves"
    exit 1
fi
grep "^FAIL" "$folder/leaf_weakened.log"
