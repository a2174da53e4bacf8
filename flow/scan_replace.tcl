# flip-flops to their scan twins, chains stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d+)$} [$master getName] -> enable kind size]} {
        continue
    }
    set scan_master [$db findMaster "sky130_fd_sc_hd__s${enable}${kind}_$size"]
    if {$scan_master eq "NULL"} {
        continue
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
        if {$pin eq "Q" || ($pin eq "Q_N" && $output eq "")} {
            set output $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name

    # scan data holds the flop's own output until the chains are stitched
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$output ne ""} {
        [$scan_inst findITerm SCD] connect $output
    }
    incr swapped
}

puts "scan flops: $swapped"
