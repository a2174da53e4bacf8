#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/scan_lockup_bypassed.sh ROUTED.def FOLDER
set -e
routed=$1
folder=$2
mkdir -p "$folder"

# the first lockup latch is left in place, and the flop after it takes the launching flop's output directly
cat > "$folder/lockup_bypassed.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef \$::env(MACRO_LEFS) {
    read_lef \$lef
}
read_def $routed
set block [ord::get_db_block]
set latch [\$block findInst scan_lockup_1_0]
set launch [[\$latch findITerm D] getNet]
set net [[\$latch findITerm Q] getNet]
while {\$net ne ""} {
    set next ""
    foreach iterm [\$net getITerms] {
        if {[\$iterm isOutputSignal]} {
            continue
        }
        if {[[\$iterm getMTerm] getName] eq "SCD"} {
            \$iterm disconnect
            \$iterm connect \$launch
        } else {
            set next [[[\$iterm getInst] findITerm X] getNet]
        }
    }
    set net \$next
}
write_def $folder/lockup_bypassed.def
TCL
$PNR_RUN "$folder/lockup_bypassed.tcl" > "$folder/lockup_bypassed_make.log" 2>&1

# the case passes only if the check fails
if DEF="$folder/lockup_bypassed.def" $PNR_RUN scripts/check_scan.tcl > "$folder/lockup_bypassed.log" 2>&1; then
    echo "scan check passed a chain that changes tree without a lockup latch"
    exit 1
fi
grep "^FAIL" "$folder/lockup_bypassed.log"
