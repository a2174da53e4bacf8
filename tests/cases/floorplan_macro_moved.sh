#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/floorplan_macro_moved.sh PLACED.def FOLDER
set -e
placed=$1
folder=$2
mkdir -p "$folder"

# coef 1 moved 30 um west, 10 um from coef 0
awk '$2 == "u_coef_ram1.u_sram" && $6 == "(" { $7 = $7 - 30000 } { print }' "$placed" > "$folder/macro_moved.def"
grep -q "u_coef_ram1.u_sram" "$folder/macro_moved.def"

# the case passes only if the check fails
if DEF="$folder/macro_moved.def" STAGE=placed $PNR_RUN scripts/check_floorplan.tcl > "$folder/macro_moved.log" 2>&1; then
    echo "floorplan check passed a macro 10 um from its neighbour"
    exit 1
fi
grep "^FAIL" "$folder/macro_moved.log"
