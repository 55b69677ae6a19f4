# Views for the top from the routed partition: the abstract LEF and netlist,
# or the parasitics and timing view of one corner

# setup.tcl reads the libraries of the corners named here; the typical view
# is the only stage that needs the typical ones.
set lib_files(typ) [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
if {[info exists ::env(CARRIER_VIEW_CORNER)]} {
    set carrier_corners $::env(CARRIER_VIEW_CORNER)
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
read_db $build/final.odb

# Any TopMetal1 shape of the partition other than its supply straps, from
# the routed DEF and from the masters that it places
proc top_metal_shapes {def_file} {
    set found {}
    set file [open $def_file]
    set def [read $file]
    close $file
    set special_start [string first "\nSPECIALNETS " $def]
    set nets_start [string first "\nNETS " $def]
    set nets_end [string first "\nEND NETS" $def]
    if {$special_start < 0 || $nets_start < 0 || $nets_end < 0} {
        error "$def_file has no SPECIALNETS or NETS section"
    }
    set signal_shapes [regexp -all {TopMetal1|TopVia1} [string range $def $nets_start $nets_end]]
    if {$signal_shapes} {
        lappend found "$signal_shapes signal wires or vias"
    }
    regsub -all {\n\s*- } [string range $def $special_start $nets_start] \x01 special
    foreach item [lrange [split $special \x01] 1 end] {
        set name [lindex [split $item] 0]
        if {$name ni {VDD VSS} && [regexp {TopMetal1|TopVia1} $item]} {
            lappend found "special net $name"
        }
    }

    set layer [[[ord::get_db] getTech] findLayer TopMetal1]
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} {
                lappend found "obstruction of $name"
                break
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend found "pin [$mterm getName] of $name"
                    }
                }
            }
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend found "port [$bterm getName]"
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Drops one layer from every OBS section of a LEF file.
proc drop_obstruction_layer {lef_file layer_name} {
    set file [open $lef_file]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obs 0
    set skipping 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $first eq "END"} {
            set in_obs 0
            set skipping 0
        } elseif {$in_obs && $first eq "LAYER"} {
            set skipping [expr {[lindex $words 1] eq $layer_name}]
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set file [open $lef_file w]
    puts -nonewline $file [join $kept \n]
    close $file
}

# Gate and diffusion areas of every cell pin, from the libraries' LEF
proc lef_antenna_areas {lef_files} {
    set areas {}
    foreach lef_file $lef_files {
        set file [open $lef_file]
        set macro ""
        set pin ""
        while {[gets $file line] >= 0} {
            set words [regexp -inline -all {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO { set macro [lindex $words 1] }
                PIN { set pin [lindex $words 1] }
                END {
                    if {[lindex $words 1] eq $pin} {
                        set pin ""
                    }
                }
                ANTENNAGATEAREA - ANTENNADIFFAREA {
                    if {$pin ne ""} {
                        set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                        dict set areas $macro/$pin $kind [lindex $words 1]
                    }
                }
            }
        }
        close $file
    }
    return $areas
}

# The abstract gets the gate and diffusion area that each signal port sees
# inside the block, so that the top's antenna check covers nets into it.
proc add_port_antenna_areas {lef_file cell_areas} {
    set port_areas {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $cell_areas $key gate]} {
                set gate [expr {$gate + [dict get $cell_areas $key gate]}]
            }
            if {[dict exists $cell_areas $key diff]} {
                set diff [expr {$diff + [dict get $cell_areas $key diff]}]
            }
        }
        dict set port_areas [$bterm getName] [list $gate $diff]
    }

    set file [open $lef_file]
    set lines [split [read $file] \n]
    close $file
    set edited {}
    set pin ""
    set ports 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        lappend edited $line
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "DIRECTION" && [dict exists $port_areas $pin]} {
            lassign [dict get $port_areas $pin] gate diff
            if {$diff > 0} {
                lappend edited [format "    ANTENNADIFFAREA %.4f LAYER Metal2 ;" $diff]
            }
            if {$gate > 0} {
                lappend edited "    ANTENNAMODEL OXIDE1 ;"
                lappend edited [format "      ANTENNAGATEAREA %.4f LAYER Metal2 ;" $gate]
            }
            if {$gate == 0 && $diff == 0} {
                error "port $pin sees neither gate nor diffusion inside the block"
            }
            incr ports
        }
    }
    if {$ports != [dict size $port_areas]} {
        error "antenna areas written for $ports of [dict size $port_areas] ports of $lef_file"
    }
    set file [open $lef_file w]
    puts -nonewline $file [join $edited \n]
    close $file
    return $ports
}

if {![info exists ::env(CARRIER_VIEW_CORNER)]} {
    # Every layer that the block uses is closed to the top, pins aside.
    write_abstract_lef -bloat_occupied_layers $build/brx_carrier.lef
    write_verilog $build/brx_carrier.v

    # The top continues the supply straps over the partition on TopMetal1,
    # so the abstract leaves that layer open. This holds only while the
    # straps are the partition's one use of TopMetal1.
    set others [top_metal_shapes $build/final.def]
    if {[llength $others]} {
        error "TopMetal1 holds more than the supply straps: [join $others {, }]"
    }
    drop_obstruction_layer $build/brx_carrier.lef TopMetal1
    puts "abstract: TopMetal1 holds only the supply straps; its obstruction is dropped"

    set cell_areas [lef_antenna_areas [list $platform/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram.lef]]
    set ports [add_port_antenna_areas $build/brx_carrier.lef $cell_areas]
    puts "abstract: antenna areas written for $ports ports"
} else {
    # No port drivers here: write_timing_model would count the clock port's
    # driver into every arc.
    set ::carrier_views 1
    set ::clock_tree_built 1
    read_sdc $::env(CARRIER_SDC)
    set_carrier_rc
    set corner $::env(CARRIER_VIEW_CORNER)

    # Each view takes its corner's wires as sign-off extracts them, and the
    # top's sign-off times the partition by these views.
    source [file join [file dirname [info script]] .. common extract_rc.tcl]
    set spef $build/brx_carrier_$corner.spef
    extract_nominal $spef.nominal
    write_corner_spef $spef.nominal $spef $corner
    file delete $spef.nominal
    read_spef $spef

    write_timing_model -library_name brx_carrier_$corner -cell_name brx_carrier $build/brx_carrier_$corner.lib

    set report $build/reports/7_views_$corner.rpt
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out "Routed partition, extracted wires, $corner corner, no port drivers"
    carrier_report_clocks $corner $out
    carrier_report_slack $out
    close $out
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    puts [exec cat $report]
}
