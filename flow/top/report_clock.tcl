# Clock arrivals of the top at each loaded corner: partition pins, register
# groups of the core tree, SRAMs against their capture rows, rx clocks at the
# partition pins, and the cfg_clk tree

proc spread {label times out} {
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-44s %5d  %.3f to %.3f ns, mean %.3f, spread %.3f" $label [llength $times] \
        [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
}

proc report_top_clocks {out} {
    global balance_partitions balance_registers balance_srams partition_core_insertion
    foreach corner [sta::scenes] {
        set pins {}
        dict for {tap pin} $balance_partitions {
            lappend pins [clock_arrival $pin core_clk $corner]
        }
        spread "$corner core_clk partition pins" $pins $out

        set all {}
        dict for {tap pins} $balance_registers {
            set times [lmap pin $pins {clock_arrival $pin core_clk $corner}]
            spread "$corner core_clk $tap" $times $out
            lappend all {*}$times
        }
        spread "$corner core_clk top registers" $all $out

        dict for {tap pins} $balance_srams {
            lassign $pins macro row
            set macro_time [clock_arrival $macro core_clk $corner]
            set row_times [lmap pin $row {clock_arrival $pin core_clk $corner}]
            puts $out [format "%-44s        SRAM %.3f ns, capture row from %.3f, lead %.3f" "$corner $tap" \
                $macro_time [tcl::mathfunc::min {*}$row_times] \
                [expr {[tcl::mathfunc::min {*}$row_times] - $macro_time}]]
        }

        foreach index {0 1 2 3} {
            set pin [get_pins u_carrier$index/rx_clk]
            puts $out [format "%-44s        %.3f ns at the partition pin" "$corner rx_clk$index" \
                [clock_arrival $pin rx_clk$index $corner]]
        }

        set cfg {}
        foreach pin [all_registers -clock cfg_clk -clock_pins] {
            set time [clock_arrival $pin cfg_clk $corner]
            if {$time ne ""} {
                lappend cfg $time
            }
        }
        spread "$corner cfg_clk registers" $cfg $out
    }

    # The tree is built to the specification's 150 ps at the slow corner, so
    # that the typical corner, where it is signed off, keeps a margin.
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > 0.150} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $out [format "register clock pins: worst slew %.3f ns at %s, %d over 0.150 ns" $worst $worst_pin $over]
}

# setup and hold per corner
proc report_top_slack {out} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts $out [format "%s setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
