# abstract, netlist and parasitics of the final layout
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
read_db $::env(DATABASE)

write_abstract_lef -bloat_occupied_layers $out/ldim.lef
write_verilog $out/ldim.v

# one SPEF for each of the kit's RC corners
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {min nom max} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$corner.calibre
    write_spef $out/ldim_$corner.spef
}
