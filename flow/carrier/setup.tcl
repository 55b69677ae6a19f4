# Libraries, corners and wire models shared by the carrier stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set build $::env(CARRIER_BUILD)
set_thread_count $::env(THREADS)

set lib_files(slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
set lib_files(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]

# corners: all by default, one where a stage sets carrier_corners first
if {![info exists carrier_corners]} {
    set carrier_corners {slow fast}
}
define_corners {*}$carrier_corners
foreach corner $carrier_corners {
    foreach lib $lib_files($corner) {
        read_liberty -corner $corner $lib
    }
}

proc read_carrier_lefs {} {
    global platform sram_dir sram
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
}

# the platform's correlated layer and via resistances, and the partition's
# routing layers: signals and clocks stay on Metal1 to Metal5
proc set_carrier_rc {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
}
