# Placed timing at the slow corner, with 5% OCV

set carrier_corners slow
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_place.odb
read_sdc $::env(CARRIER_SDC)
set_carrier_rc
estimate_parasitics -placement

# the SDC carries the 5% derates on cells and nets
set report $build/reports/3_place_timing.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Placed timing, slow corner, 5% OCV from [file tail $::env(CARRIER_SDC)]"
puts $out [format "setup WNS %.3f ns, TNS %.3f ns, violating endpoints %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
puts $out [format "hold  WNS %.3f ns (ideal clocks, before the tree)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# worst paths by endpoint: start, end, slack, logic depth and where the time goes
puts $out "\nslack    levels  cells(ns) wires(ns) max_fanout  start -> end"
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    set cell_time 0.0
    set wire_time 0.0
    set fanout 0
    set previous_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "output"} {
                set cell_time [expr {$cell_time + $step}]
                incr levels
                if {[catch {sta::sta_to_db_pin $pin} iterm]} {
                    set iterm NULL
                }
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set fanout [expr {max($fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
                }
            } else {
                set wire_time [expr {$wire_time + $step}]
            }
        }
        set previous_arrival $arrival
    }
    puts $out [format "%7.3f  %6d  %9.3f %9.3f %10d  %s -> %s" [get_property $path slack] $levels \
        $cell_time $wire_time $fanout \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 60 >> $report
puts "electrical violations:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

source [file join [file dirname [info script]] scan_stitch.tcl]
carrier_trace_scan 4
puts "written $report"
