#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/scan_spare_on_chain.sh LAYOUT.def FOLDER
set -e
layout=$1
folder=$2
mkdir -p "$folder"

# the spare flip-flop without reset of the first group is put on chain 0 ahead of the chain's first flop:
# its scan input takes the net from scan_in[0], and the first flop's scan input takes the spare's output
cat > "$folder/spare_on_chain.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef \$::env(MACRO_LEFS) {
    read_lef \$lef
}
read_def $layout
set block [ord::get_db_block]
set spare [\$block findInst spare_g00_dfx0]
set net [[\$block findBTerm {scan_in[0]}] getNet]
set first ""
while {\$first eq ""} {
    foreach iterm [\$net getITerms] {
        if {[\$iterm isInputSignal]} {
            if {[[\$iterm getMTerm] getName] eq "SCD"} {
                set first \$iterm
            } else {
                set next [[[\$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {\$first eq ""} {
        set net \$next
    }
}
[\$spare findITerm SCD] disconnect
[\$spare findITerm SCD] connect \$net
set link [odb::dbNet_create \$block spare_case_link]
[\$spare findITerm Q] connect \$link
\$first disconnect
\$first connect \$link
puts "spare on chain 0 ahead of [[\$first getInst] getName]"
write_def $folder/spare_on_chain.def
TCL
$PNR_RUN "$folder/spare_on_chain.tcl" > "$folder/spare_on_chain_make.log" 2>&1
grep -q "^spare on chain 0" "$folder/spare_on_chain_make.log"

# the case passes only if the check fails
if DEF="$folder/spare_on_chain.def" $PNR_RUN scripts/check_scan.tcl > "$folder/spare_on_chain.log" 2>&1; then
    echo "scan check passed a chain through a spare flip-flop"
    exit 1
fi
grep "^FAIL" "$folder/spare_on_chain.log"
