# usage: DEF=ldim.def MACRO_LEFS="..." IMAGE=layout.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

file mkdir [file dirname $::env(IMAGE)]
save_image -width 800 $::env(IMAGE)
