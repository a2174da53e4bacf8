# abstract, netlist and parasitics of the final layout
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
read_db $::env(DATABASE)

# signal pins, and supply pins on the grid's met4 strap segments, where the chip's met5 straps land
write_abstract_lef -bloat_occupied_layers $out/ldim.lef

# the writer obstructs every layer over the die's bounding box. The obstructions are redrawn over the L,
# so that the notch stays free, met5 is left to the chip's supply straps, and a channel is cut from
# each pin that stands inside the outline out to the edge.
puts [exec python3 flow/abstract_obstructions.py $out/ldim.lef $::env(DEF) met5]

write_verilog $out/ldim.v

# one SPEF for each of the kit's RC corners
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {min nom max} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$corner.calibre
    write_spef $out/ldim_$corner.spef
}
