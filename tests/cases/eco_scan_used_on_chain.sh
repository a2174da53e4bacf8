#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/eco_scan_used_on_chain.sh CHANGE.def "USED FLOPS" FOLDER
set -e
layout=$1
flops=$2
folder=$3
mkdir -p "$folder"
first_flop=${flops%% *}
test -n "$first_flop"

# the change's first used flip-flop is put on chain 0 ahead of the chain's first flop, as in
# scan_spare_on_chain.sh
cat > "$folder/used_on_chain.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef \$::env(MACRO_LEFS) {
    read_lef \$lef
}
read_def $layout
set block [ord::get_db_block]
set used [\$block findInst $first_flop]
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
[\$used findITerm SCD] disconnect
[\$used findITerm SCD] connect \$net
[\$used findITerm Q] disconnect
set link [odb::dbNet_create \$block used_case_link]
[\$used findITerm Q] connect \$link
\$first disconnect
\$first connect \$link
puts "used flop on chain 0 ahead of [[\$first getInst] getName]"
write_def $folder/used_on_chain.def
TCL
$PNR_RUN "$folder/used_on_chain.tcl" > "$folder/used_on_chain_make.log" 2>&1
grep -q "^used flop on chain 0" "$folder/used_on_chain_make.log"

# the case passes only if the check fails, on the used flip-flop
if DEF="$folder/used_on_chain.def" USED_SPARE_FLOPS="$flops" $PNR_RUN scripts/check_scan.tcl \
        > "$folder/used_on_chain.log" 2>&1; then
    echo "scan check passed a chain through a used spare flip-flop"
    exit 1
fi
grep "^FAIL" "$folder/used_on_chain.log"
grep -q "^FAIL  used_spares: .* 1 on a chain" "$folder/used_on_chain.log"

# a name in the list that is no spare flip-flop of the layout
if DEF="$layout" USED_SPARE_FLOPS="$flops spare_g99_dfr0" $PNR_RUN scripts/check_scan.tcl \
        > "$folder/used_unknown.log" 2>&1; then
    echo "scan check passed a used flip-flop missing from the layout"
    exit 1
fi
grep "^FAIL" "$folder/used_unknown.log"
grep -q "^FAIL  used_spares: .*no spare flip-flop of the layout (spare_g99_dfr0)" "$folder/used_unknown.log"
