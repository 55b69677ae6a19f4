# Power of one level at one corner from the workload activity of its sign-off run
#
# usage: POWER_LEVEL=brx|brx_carrier POWER_CORNER=slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C \
#        POWER_SIGNOFF=dir POWER_RUN=name POWER_OUT=dir [POWER_CARRIER_VIEWS=dir] [POWER_ACTIVITY=tcl] \
#        [POWER_REPLAY=dir POWER_COPY=u_carrierN] sta -no_init -threads 1 -exit scripts/power_corners.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set signoff $::env(POWER_SIGNOFF)
set run $::env(POWER_RUN)
set copy_name [expr {[info exists ::env(POWER_COPY)] ? $::env(POWER_COPY) : ""}]
set out [file join $::env(POWER_OUT) [join [concat $level $copy_name $corner] _]]
file mkdir $out
set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc finish {} {
    global failures out
    set summary [open [file join $out result.txt] w]
    foreach message $failures {
        puts $summary "FAIL: $message"
    }
    if {[llength $failures] > 0} {
        puts $summary "power_corners: [llength $failures] failures"
        close $summary
        puts "power_corners: [llength $failures] failures"
        exit 1
    }
    puts $summary "power_corners: pass"
    close $summary
    puts "power_corners: pass"
    exit 0
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Inputs
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
switch -- $corner {
    slow_1p08V_125C { set view slow; set sram_corner $corner }
    typ_1p20V_25C { set view typ; set sram_corner $corner }
    fast_1p32V_m40C {
        # The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
        set view fast
        set sram_corner fast_1p32V_m55C
    }
    default {
        fail "corner $corner is not slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C"
        finish
    }
}
set cell_lib $cell_dir/sg13g2_stdcell_$corner.lib
set macro_libs [list $cell_dir/${sram}_$sram_corner.lib]
if {$level eq "brx"} {
    lappend macro_libs [file join $::env(POWER_CARRIER_VIEWS) brx_carrier_$view.lib]
}
set netlist [file join $signoff layout final.v]
set spef [file join $signoff parasitics $corner.spef]
if {$copy_name ne ""} {
    set activity [file join $::env(POWER_REPLAY) $copy_name.tcl]
} elseif {[info exists ::env(POWER_ACTIVITY)]} {
    set activity $::env(POWER_ACTIVITY)
} else {
    set activity [file join $signoff activity activity.tcl]
}
set bench_command [file join $signoff activity run.log.cmd]
set report [file join $signoff report.json]
set inputs [concat [list $cell_lib] $macro_libs [list $netlist $spef $activity $bench_command $report]]

# A copy's activity comes from the replayed run, whose log lies beside it.
if {$copy_name ne ""} {
    set replay_log [file join $::env(POWER_REPLAY) run.log]
    set signoff_log [file join $signoff activity run.log]
    lappend inputs $replay_log $signoff_log
}

set missing 0
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
        incr missing
    }
}
if {$missing > 0} {
    finish
}

# Activity source
# The bench command gives the test and the window. Without so_from_ns and
# so_to_ns the window is the whole run, whose length the report gives.
set command [read_text $bench_command]
set test ?
regexp {\+test=(\S+)} $command -> test
set from_ns 0
regexp {\+so_from_ns=(\S+)} $command -> from_ns
set to_ns ""
regexp {\+so_to_ns=(\S+)} $command -> to_ns
set report_text [read_text $report]
if {$to_ns eq ""} {
    if {![regexp {"workload_ns":\s*([-+0-9.eE]+)} $report_text -> to_ns] || ![string is double -strict $to_ns]} {
        fail "no workload_ns in $report"
    }
}
set source "bench run test=$test, $from_ns to $to_ns ns"
if {$level ne "brx"} {
    set design [file join $root designs $level.json]
    if {[file readable $design] && [regexp {"instance":\s*"([^"]+)"} [read_text $design] -> instance]} {
        if {$copy_name ne ""} {
            set instance [regsub {[^.]+$} $instance $copy_name]
            set source "replay of $source"
        }
        append source ", $instance"
    } else {
        fail "no bench instance for $level in $design"
    }
}

# A replay must repeat sign-off's run: the same figures, and activity over
# the run's whole length.
if {$copy_name ne ""} {
    set expected [regexp -all -inline -line {^FIGURE .*$} [read_text $signoff_log]]
    set replay_text [read_text $replay_log]
    set replayed [regexp -all -inline -line {^FIGURE .*$} $replay_text]
    if {[llength $expected] == 0 || $replayed ne $expected || ![regexp -line {^BENCH PASS$} $replay_text]} {
        fail "replay $replay_log does not repeat sign-off's run: [join $replayed {, }] against [join $expected {, }]"
    }
    if {[catch { source $activity } message]} {
        fail "activity $activity: $message"
        finish
    }
    if {![info exists replay_ns] || ![string is double -strict $to_ns] || abs($replay_ns - ($to_ns - $from_ns)) > 0.001} {
        fail "activity $activity covers [expr {[info exists replay_ns] ? $replay_ns : {?}}] ns, sign-off's run $from_ns to $to_ns ns"
    }
}

set verdict ?
regexp {"verdict":\s*"([A-Z]+)"} $report_text -> verdict
if {[llength $failures] > 0} {
    finish
}

# Macro views
# The clock-to-output arcs of the SRAM and of the partition view are read as
# combinational arcs. sta spreads activity only along combinational arcs and
# from cells with a flip-flop function, so without this it never visits the
# pins behind a macro output and drops their annotated activity.
set libs [list $cell_lib]
file mkdir [file join $out lib]
foreach lib $macro_libs {
    set copy [file join $out lib [file tail $lib]]
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all {(timing_type\s*:\s*)rising_edge} [read_text $lib] {\1combinational}]
    close $channel
    lappend libs $copy
}

# Netlist
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level

set unlinked {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
if {[llength $unlinked] > 0} {
    fail "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
    finish
}

# Parasitics
read_spef $spef

proc loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [loads $pin] > 0} {
            lappend unannotated $name
        }
    }
}
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded drivers unannotated in $spef, first [lrange $unannotated 0 4]"
}

# Ports
# Every port is driven by sg13g2_buf_4 and loaded with 10 fF, as at the
# block's boundary.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Activity
namespace eval ::so {}
if {$copy_name ne ""} {
    foreach net [get_nets *] {
        if {[info exists replay_nets([get_name $net])]} {
            lassign $replay_nets([get_name $net]) density duty
            foreach pin [get_pins -quiet -of_objects $net] {
                set_power_activity -pins $pin -density $density -duty $duty
            }
        }
    }
    foreach port [all_inputs] {
        if {[info exists replay_nets([get_name $port])]} {
            lassign $replay_nets([get_name $port]) density duty
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
} elseif {[catch { source $activity } message]} {
    fail "activity $activity: $message"
    finish
}
set power [sta::design_power [sta::cmd_scene]]

# Coverage of the activity, by the pins that the power was computed from
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
if {$annotated_pct < 95.0} {
    fail [format "activity annotates %d of %d pins (%.1f %%, at least 95 %%)" $annotated $pins $annotated_pct]
}

# Figures
# design_power gives internal, switching, leakage and total for the whole
# design first, then for each group.
if {[llength $power] != 24} {
    fail "design_power gave [llength $power] numbers, not 24"
    finish
}
set figures {}
foreach name {internal switching leakage total} value [lrange $power 0 3] {
    if {![regexp {^[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$} $value] || abs($value) > 1.0} {
        fail "$name power of $level is not a number of watts: $value"
        continue
    }
    dict set figures $name [expr {1000.0 * $value}]
}
if {[llength $failures] > 0} {
    finish
}
set sum [expr {[dict get $figures internal] + [dict get $figures switching] + [dict get $figures leakage]}]
if {abs($sum - [dict get $figures total]) > 1e-6 * abs($sum) + 1e-9} {
    fail [format "internal, switching and leakage add to %.6f mW, the total is %.6f mW" $sum [dict get $figures total]]
}

set result [open [file join $out power.txt] w]
puts $result "level $level"
puts $result "corner $corner"
puts $result "run $run"
puts $result "verdict $verdict"
puts $result "netlist $netlist"
puts $result "spef $spef"
puts $result "activity $activity"
puts $result "source $source"
puts $result [format "annotated_pct %.2f" $annotated_pct]
foreach name {internal switching leakage total} {
    puts $result [format "%s_mw %.6f" $name [dict get $figures $name]]
}
close $result

puts [format "%s %s (run %s, %s): internal %.3f, switching %.3f, leakage %.4f, total %.3f mW, %.1f %% of %d pins annotated" \
    $level $corner $run $source [dict get $figures internal] [dict get $figures switching] \
    [dict get $figures leakage] [dict get $figures total] $annotated_pct $pins]
report_power -digits 5
finish
