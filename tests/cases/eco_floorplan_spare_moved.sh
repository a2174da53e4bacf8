#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/eco_floorplan_spare_moved.sh CHANGE.def BASE.def FOLDER
set -e
layout=$1
base=$2
folder=$3
mkdir -p "$folder"

# copies of the change: a spare NAND moved one site east, a spare inverter resized, and a leaf clock buffer
# of the function resized
awk '$2 == "spare_g05_nand0" && $6 == "(" { $7 = $7 + 460 } { print }' "$layout" > "$folder/spare_moved.def"
awk '$2 == "spare_g05_inv0" && $3 == "sky130_fd_sc_hd__inv_2" { $3 = "sky130_fd_sc_hd__inv_4" } { print }' \
    "$layout" > "$folder/spare_resized.def"
awk 'done != 1 && $2 ~ /^clkbuf_leaf_/ && $3 == "sky130_fd_sc_hd__clkbuf_16" { $3 = "sky130_fd_sc_hd__clkbuf_8"; done = 1 } { print }' \
    "$layout" > "$folder/cell_resized.def"
test "$(diff "$layout" "$folder/spare_moved.def" | grep -c '^> - spare_g05_nand0 ')" -eq 1
test "$(diff "$layout" "$folder/spare_resized.def" | grep -c '^> - spare_g05_inv0 sky130_fd_sc_hd__inv_4 ')" -eq 1
test "$(diff "$layout" "$folder/cell_resized.def" | grep -c '^> - clkbuf_leaf_.* sky130_fd_sc_hd__clkbuf_8 ')" -eq 1

# the case passes only if the check fails on each copy
for copy in spare_moved spare_resized cell_resized; do
    if DEF="$folder/$copy.def" STAGE=eco BASE_DEF="$base" $PNR_RUN scripts/check_floorplan.tcl \
            > "$folder/$copy.log" 2>&1; then
        echo "floorplan check passed the copy $copy"
        exit 1
    fi
    grep "^FAIL" "$folder/$copy.log"
done
grep -q "^FAIL  cells_unchanged: .*spare_g05_nand0" "$folder/spare_moved.log"
grep -q "^FAIL  spare_unchanged: .*spare_g05_inv0" "$folder/spare_resized.log"
grep -q "^FAIL  cells_unchanged: .*clkbuf_leaf_" "$folder/cell_resized.log"
