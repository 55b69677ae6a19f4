# Libraries and wire models shared by the top's stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set build $::env(TOP_BUILD)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

source $flow_dir/settings.tcl

proc read_top_lefs {} {
    global platform sram_dir sram
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    read_lef $::env(CARRIER_LEF)
}

# Placement is judged at the slow corner, where the period is signed off.
proc read_top_libs {} {
    global platform sram_dir sram
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty $::env(CARRIER_LIB)
}

proc set_top_routing {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# The placer reads the adjustments too and then inflates cells, so they are
# set only where the global router runs.
proc set_top_adjustments {} {
    global layer_adjustment
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# the platform's list, as in its synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# A stage after the floorplan starts from the previous stage's database.
# The flow frees scan_en from its case analysis, so that repair buffers its
# net and the shift paths are repaired with the rest. Reports keep the SDC
# as sign-off reads it.
proc load_stage {name {flow 1}} {
    global build platform
    read_top_libs
    read_db $build/$name.odb
    read_sdc [file normalize constraints/brx.func.sdc]
    if {$flow} {
        unset_case_analysis [get_ports scan_en]
    }
    source $platform/setRC.tcl
    set_top_routing
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

proc macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
