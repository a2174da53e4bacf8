#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/hold_buffers_over.sh ROUTED.def FOLDER
set -e
routed=$1
folder=$2
mkdir -p "$folder"

# 4,000 more delay cells under the hold repair's names, about 11% of the standard-cell area
cat > "$folder/hold_over.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef \$::env(MACRO_LEFS) {
    read_lef \$lef
}
read_def $routed
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
for {set index 0} {\$index < 4000} {incr index} {
    set inst [odb::dbInst_create \$block \$master "hold[expr {900000 + \$index}]"]
    \$inst setLocation 0 0
    \$inst setPlacementStatus PLACED
}
write_def $folder/hold_over.def
TCL
$PNR_RUN "$folder/hold_over.tcl" > "$folder/hold_over_make.log" 2>&1

# the case passes only if the check fails
if DEF="$folder/hold_over.def" $PNR_RUN scripts/hold_buffers.tcl > "$folder/hold_over.log" 2>&1; then
    echo "hold-buffer check passed a share over its limit"
    exit 1
fi
grep -E "^hold cells|^FAIL" "$folder/hold_over.log"
