# Clock arrivals at one corner: insertion and skew of both trees, the SRAM
# clocks against their read capture rows, and the rx lane spread

proc carrier_report_clocks {corner out} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

    # register arrivals of each clock, the mean as the port budgets take it
    foreach clock {core_clk rx_clk} {
        if {![dict exists $latencies $clock]} {
            puts $out "$clock: no propagated arrivals"
            continue
        }
        set times {}
        dict for {pin corners} [dict get $latencies $clock] {
            lappend times [expr {[dict get $corners $corner] * 1e9}]
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
            $corner $clock [llength $times] [lindex $times 0] [lindex $times end] $mean \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }

    # Each SRAM clock against the mean of its capture row; a later SRAM clock
    # comes straight off the read path's margin.
    foreach bank {0 1} {
        set macro_pin [get_pins u_delay_path/u_line/u_bank$bank/u_macro/A_CLK]
        set vertex [lindex [[sta::get_port_pin_error pin $macro_pin] vertices] 0]
        set macro_time [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
        set times {}
        foreach pin [get_pins u_delay_path/u_line/capture${bank}*/CLK] {
            set vertex [lindex [$pin vertices] 0]
            lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%s SRAM %d: clock %.3f ns, capture row %.3f to %.3f, mean %.3f, SRAM earlier by %.3f" \
            $corner $bank [expr {$macro_time * 1e9}] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
            [expr {[tcl::mathfunc::max {*}$times] * 1e9}] [expr {$mean * 1e9}] \
            [expr {($mean - $macro_time) * 1e9}]]
    }

    # rx lane: data arrival minus clock arrival at each capture flop, early
    # and late
    foreach side {min max} {
        set offsets {}
        foreach pin [get_pins u_capture/*/D] {
            set path [find_timing_paths -to $pin -path_delay $side -scenes $corner]
            set data [get_property [lindex [get_property $path points] end] arrival]
            set clock_pin [get_pins [file dirname [get_full_name $pin]]/CLK]
            set vertex [lindex [$clock_pin vertices] 0]
            set clock [dict get [::clock_arrival::edges $vertex rise $side] [list rx_clk $corner rise]]
            lappend offsets [expr {$data - $clock * 1e9}]
        }
        puts $out [format "%s rx lane (%s): data minus clock %.3f to %.3f ns, spread %.3f over %d flops" \
            $corner $side [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
            [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}] [llength $offsets]]
    }

    # insertion from the rx_clk pin to the capture flops
    set times {}
    foreach pin [get_pins u_capture/*/CLK] {
        set vertex [lindex [$pin vertices] 0]
        lappend times [dict get [::clock_arrival::at_vertex $vertex rise] rx_clk $corner]
    }
    puts $out [format "%s rx insertion at the capture flops: %.3f to %.3f ns" $corner \
        [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}

# setup and hold per corner, in the session's loaded corners
proc carrier_report_slack {out} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts $out [format "%s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
