#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... tests/cases/floorplan_spare_missing.sh PLACED.def FOLDER
set -e
placed=$1
folder=$2
mkdir -p "$folder"

# the spare group nearest the middle of channel B, where the level unit and the MAC lanes take a group
# every 150 um, is taken out with its tie nets
cat > "$folder/spare_missing.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef \$::env(MACRO_LEFS) {
    read_lef \$lef
}
read_def $placed
set block [ord::get_db_block]
set dbu [\$block getDefUnits]
set best ""
set distance inf
foreach inst [\$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_tie\$} [\$inst getName] -> number]} {
        continue
    }
    lassign [\$inst getLocation] x y
    set y [expr {\$y / double(\$dbu)}]
    if {\$y > 1050 && \$y < 1115 && abs(\$x / double(\$dbu) - 1000.0) < \$distance} {
        set distance [expr {abs(\$x / double(\$dbu) - 1000.0)}]
        set best \$number
    }
}
foreach inst [\$block getInsts] {
    if {[string match spare_g\${best}_* [\$inst getName]]} {
        odb::dbInst_destroy \$inst
    }
}
foreach net {lo hi} {
    odb::dbNet_destroy [\$block findNet spare_g\${best}_\$net]
}
puts "group \$best taken out"
write_def $folder/spare_missing.def
TCL
$PNR_RUN "$folder/spare_missing.tcl" > "$folder/spare_missing_make.log" 2>&1
grep -q "^group [0-9]* taken out" "$folder/spare_missing_make.log"

# the case passes only if the check fails
if DEF="$folder/spare_missing.def" STAGE=placed $PNR_RUN scripts/check_floorplan.tcl > "$folder/spare_missing.log" 2>&1; then
    echo "floorplan check passed a layout with a spare group missing from a denser region"
    exit 1
fi
grep "^FAIL" "$folder/spare_missing.log"
