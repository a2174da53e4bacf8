#!/bin/sh
# usage: PNR_RUN=... MACRO_LEFS=... MACRO_LIBS=... [INSERTION_LIMIT=... USED_SPARE_FLOPS=...]
#        tests/cases/eco_clock_leaf_weakened.sh CHANGE.def CHANGE_SS.spef FOLDER
set -e
layout=$1
spef=$2
folder=$3
mkdir -p "$folder"
test -f "$spef"

# the leaf buffer with the most clock pins becomes the weakest clock buffer. At tt that leaf gave the base a
# pix skew of 0.565 ns, under the 0.6 ns limit, so the case is timed at ss (0.882 ns).
cat > "$folder/eco_leaf_weakened.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/sky130hd
read_lef \$platform/lef/sky130_fd_sc_hd.tlef
read_lef \$platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef \$::env(MACRO_LEFS) {
    read_lef \$lef
}
read_def $layout
set block [ord::get_db_block]
set leaf ""
set most 0
foreach inst [\$block getInsts] {
    if {![string match clkbuf_leaf_* [\$inst getName]] || ![string match sky130_fd_sc_hd__clkbuf_* [[\$inst getMaster] getName]]} {
        continue
    }
    set loads [expr {[llength [[[\$inst findITerm X] getNet] getITerms]] - 1}]
    if {\$loads > \$most} {
        set most \$loads
        set leaf \$inst
    }
}
\$leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
puts "weakened [\$leaf getName] with \$most clock pins"
write_def $folder/eco_leaf_weakened.def
TCL
$PNR_RUN "$folder/eco_leaf_weakened.tcl" > "$folder/eco_leaf_weakened_make.log" 2>&1
grep "^weakened clkbuf_leaf_" "$folder/eco_leaf_weakened_make.log"

# the case passes only if a tree fails, at ss, in functional mode
if DEF="$folder/eco_leaf_weakened.def" SPEF="$spef" CORNER=ss MODE=func SDC=constraints/ldim_func_90.sdc \
        $PNR_RUN scripts/clock_report.tcl > "$folder/eco_leaf_weakened.log" 2>&1; then
    echo "clock report passed the change's trees with a weakened leaf"
    exit 1
fi
grep "^FAIL" "$folder/eco_leaf_weakened.log"
grep -q "^FAIL  func  ss  [a-z]* sinks" "$folder/eco_leaf_weakened.log"
