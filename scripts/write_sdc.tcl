# Hand-off SDC of one level, mode and corner, with every clock arrival resolved
#
# usage: SDC_LEVEL=brx|brx_carrier SDC_MODE=func|shift SDC_CORNER=slow_1p08V_125C|fast_1p32V_m40C \
#        SDC_SIGNOFF=dir SDC_RUN=name SDC_OUT=dir [SDC_CARRIER_VIEWS=dir] \
#        openroad -no_init -threads 2 -exit scripts/write_sdc.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set signoff $::env(SDC_SIGNOFF)
set run $::env(SDC_RUN)
set out $::env(SDC_OUT)
set corner_name [lindex [split $corner _] 0]
set project_sdc [file join $root constraints $level.$mode.sdc]
set written_sdc [file join $out $level.$mode.$corner_name.sdc]
set figures_file [file join $out project $level.$mode.$corner_name.figures]

proc stop {message} {
    puts "write_sdc: $message"
    exit 1
}

if {[string match /* $run] || [regexp {(^|/)\.\.(/|$)} $run]} {
    stop "run name $run is a path outside the checkout, give the run's own name (SDC_TOP_RUN, SDC_CARRIER_RUN)"
}
if {$corner_name ni {slow fast}} {
    stop "corner $corner is neither slow nor fast"
}

# Inputs, as sign-off reads them
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libs [list $cell_dir/sg13g2_stdcell_$corner.lib]
if {$corner_name eq "slow"} {
    lappend libs $cell_dir/${sram}_slow_1p08V_125C.lib
} else {
    # The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
    lappend libs $cell_dir/${sram}_fast_1p32V_m55C.lib
}
if {$level eq "brx"} {
    lappend libs [file join $::env(SDC_CARRIER_VIEWS) brx_carrier_$corner_name.lib]
}
set database [file join $signoff layout final.odb]
set spef [file join $signoff parasitics $corner.spef]
file mkdir [file dirname $figures_file]
foreach file [concat $libs [list $database $spef $project_sdc]] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_db $database

# The partition's SPEF divides its names with |, since its instance names
# hold / from the flattened hierarchy.
proc read_parasitics {spef} {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

# Recording the project's SDC
# Every SDC command that a line of constraints/ calls is kept with its
# arguments, objects by name, and then passed on. Calls made by procedures
# outside the checkout (the arrival helper propagates the clocks) are left
# out, and so are calls nested inside another recorded one.
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_gating_check set_case_analysis set_logic_zero set_logic_one
    set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_capacitance
    set_max_transition set_max_fanout set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_sense set_clock_sense
    set_min_pulse_width set_max_time_borrow set_data_check set_ideal_network set_operating_conditions
    set_wire_load_model group_path set_units
}
set constraints_dir [file join $root constraints]
set recorded {}
set nesting 0

proc object_words {value} {
    if {[catch {llength $value} count] || $count == 0} {
        return ""
    }
    set kinds {}
    foreach word $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
            return ""
        }
        dict lappend kinds $kind $word
    }
    set groups {}
    dict for {kind objects} $kinds {
        switch -- $kind {
            Port {
                lappend groups [port_group $objects]
            }
            Pin {
                lappend groups [name_group get_pins [lmap object $objects { get_full_name $object }]]
            }
            Instance {
                lappend groups [name_group get_cells [lmap object $objects { get_full_name $object }]]
            }
            Net {
                lappend groups [name_group get_nets [lmap object $objects { get_full_name $object }]]
            }
            Clock {
                lappend groups [name_group get_clocks [lmap object $objects { get_name $object }]]
            }
            default {
                stop "cannot name an object of type $kind"
            }
        }
    }
    if {[llength $groups] == 1} {
        return [lindex $groups 0]
    }
    return "\[concat [join $groups { }]\]"
}

proc name_group {query names} {
    if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
        return "\[$query [lindex $names 0]\]"
    }
    if {[string length [join $names { }]] <= 60} {
        return "\[$query {[join $names { }]}\]"
    }
    return "\[$query {\n    [join $names "\n    "]\n}\]"
}

# Ports by bus: a whole bus is written as NAME[*], in order of first use
proc port_group {ports} {
    set names [lmap port $ports { get_full_name $port }]
    if {[lsort $names] eq [lsort [lmap port [all_inputs] { get_full_name $port }]]} {
        return {[all_inputs]}
    }
    if {[lsort $names] eq [lsort [lmap port [all_outputs] { get_full_name $port }]]} {
        return {[all_outputs]}
    }
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $name
        } else {
            dict set buses $name {}
        }
    }
    set words {}
    dict for {base bits} $buses {
        if {[llength $bits] == 0} {
            lappend words $base
        } elseif {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
            lappend words "$base\[*\]"
        } else {
            lappend words {*}$bits
        }
    }
    return [name_group get_ports $words]
}

proc record {command real args} {
    global recorded nesting constraints_dir
    set caller [info frame [expr {[info frame] - 1}]]
    if {$nesting == 0 && [dict get $caller type] eq "source"
        && [file dirname [file normalize [dict get $caller file]]] eq $constraints_dir} {
        set words {}
        foreach value $args {
            set objects [object_words $value]
            lappend words [expr {$objects eq "" ? [list text $value] : [list objects $objects $value]}]
        }
        lappend recorded [list $command [file normalize [dict get $caller file]] [dict get $caller line] $words]
    }
    # The timer reads each frame's command as a list to find the SDC line of
    # a warning, so no line here may hold {*}.
    incr nesting
    set code [catch [list uplevel 1 [concat [list $real] $args]] result options]
    incr nesting -1
    return -options $options $result
}

foreach command $commands {
    set origin [namespace origin $command]
    set real [namespace qualifiers $origin]::recorded_[namespace tail $origin]
    rename $origin $real
    interp alias {} $origin {} ::record $command $real
    if {$origin ne "::$command"} {
        catch {rename ::$command {}}
        interp alias {} ::$command {} $origin
    }
}

# Project SDC, then the rest of sign-off's session
set ::clock_tree_built 1
if {[catch {source $project_sdc} message]} {
    stop "$project_sdc: $message"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# Project SDC's figures: worst and total slack and the timed endpoints, of
# every path and of the paths through the ports alone
proc path_figures {side args} {
    set slacks {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint {*}$args] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    set worst none
    set total 0.0
    dict for {name slack} $slacks {
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
        set total [expr {$total + min($slack, 0.0)}]
    }
    if {$worst ne "none"} {
        set worst [format %.6f $worst]
    }
    return [format "wns %s tns %.6f endpoints %d" $worst $total [dict size $slacks]]
}

set figures [open $figures_file.partial w]
foreach {check side} {setup max hold min} {
    puts $figures "$check all [path_figures $side]"
    puts $figures "$check inputs [path_figures $side -from [all_inputs -no_clocks]]"
    puts $figures "$check outputs [path_figures $side -to [all_outputs]]"
}
close $figures
file rename -force $figures_file.partial $figures_file

# Clock arrival at a reference pin, ns, early (min) or late (max)
proc arrival {pin clock side} {
    set clocks [lmap seen [get_property $pin clocks] { get_name $seen }]
    if {$clocks ne [list $clock]} {
        stop "reference pin [get_full_name $pin] sees clocks {$clocks}, not $clock alone"
    }
    return [get_property $pin arrival_${side}_rise]
}

# Writing
# A port delay given against a reference pin becomes a plain delay from the
# clock's edge. The timer takes the pin's late arrival for a maximum delay
# and its early arrival for a minimum, for outputs as for inputs, and gives
# no credit for a common part of the tree, so the arrival is added to an
# input delay and taken off an output delay.
proc resolve {command words} {
    global arrivals
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set delay ""
    set objects {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        lassign [lindex $words $at] kind value raw
        switch -- $value {
            -clock {
                incr at
                lassign [lindex $words $at] kind value raw
                set clock [expr {$kind eq "objects" ? [get_name [lindex $raw 0]] : $value}]
            }
            -reference_pin {
                incr at
                set reference [lindex [lindex $words $at] 2]
            }
            -max - -min {
                lappend sides [string range $value 1 end]
            }
            default {
                if {$kind eq "objects"} {
                    set objects $value
                } elseif {[string is double -strict $value] && $delay eq ""} {
                    set delay $value
                } else {
                    lappend flags $value
                }
            }
        }
    }
    if {$sides eq ""} {
        set sides {max min}
    }
    set lines {}
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    foreach side $sides {
        set latency [arrival $reference $clock $side]
        dict set arrivals $clock pin [get_full_name $reference]
        dict set arrivals $clock $side $latency
        set value [format %.4f [expr "$delay $sign $latency"]]
        set edge [expr {$side eq "max" ? "late" : "early"}]
        lappend lines "# $delay $sign $edge $clock arrival [format %.4f $latency]"
        lappend lines [join [concat $command -clock $clock $flags -$side $value [list $objects]] " "]
    }
    return $lines
}

proc command_line {command words} {
    if {$command in {set_input_delay set_output_delay} && [lsearch -exact -index 1 $words -reference_pin] >= 0} {
        return [resolve $command $words]
    }
    set line $command
    foreach word $words {
        lassign $word kind value
        if {$kind eq "objects"} {
            append line " $value"
        } elseif {$value eq [current_design] && $command in {set_max_capacitance set_max_fanout set_max_transition}} {
            append line { [current_design]}
        } elseif {$value eq "" || [regexp {[\s\[\]$\\;"{}]} $value]} {
            append line " {$value}"
        } else {
            append line " $value"
        }
    }
    return [list $line]
}

# Comments of the project's file above this line, back to the last line
# written from it. Only the paragraph that reaches the line is kept, since
# the others label Tcl that the written file does not hold.
proc comments_up_to {file line} {
    global source_lines written_up_to
    if {![info exists source_lines($file)]} {
        set handle [open $file]
        set source_lines($file) [split [read $handle] "\n"]
        close $handle
        set written_up_to($file) 0
    }
    set lines {}
    for {set number [expr {$written_up_to($file) + 1}]} {$number < $line} {incr number} {
        set text [string trim [lindex $source_lines($file) $number-1]]
        if {$text eq ""} {
            set lines {}
        } elseif {[string index $text 0] eq "#"} {
            lappend lines $text
        }
    }
    if {$line > $written_up_to($file)} {
        set written_up_to($file) $line
    }
    if {[llength $lines] > 0} {
        return [linsert $lines 0 ""]
    }
    return {}
}

set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
set body {}
set clocks_done 0
foreach entry $recorded {
    lassign $entry command file line words
    if {!$clocks_done && $command ni $clock_commands} {
        lappend body "" "# propagated clocks and on-chip variation, as at sign-off" \
            {set_propagated_clock [all_clocks]} {set_operating_conditions -analysis_type on_chip_variation}
        set clocks_done 1
    }
    set comments [comments_up_to $file $line]
    if {[llength $comments] > 0} {
        lappend body {*}$comments
    }
    lappend body {*}[command_line $command $words]
}

set mode_name [dict get {func "functional mode" shift "scan shift"} $mode]
set handle [open $written_sdc.partial w]
puts $handle "# $level, $mode_name, $corner_name corner ($corner) only"
puts $handle "# written by scripts/write_sdc.tcl from constraints/$level.$mode.sdc and run $run"
if {[info exists arrivals]} {
    puts $handle ""
    puts $handle "# Port delays count from the clock's edge. Where the project's SDC counts one"
    puts $handle "# from the mean register arrival of its clock, the arrival at the register"
    puts $handle "# nearest that mean in run $run at $corner is written in, the late one for"
    puts $handle "# a maximum and the early one for a minimum (ns):"
    dict for {clock times} $arrivals {
        set late -
        set early -
        if {[dict exists $times max]} {
            set late [format %.4f [dict get $times max]]
        }
        if {[dict exists $times min]} {
            set early [format %.4f [dict get $times min]]
        }
        puts $handle [format "#   %-9s late %s, early %s, at %s" $clock $late $early [dict get $times pin]]
    }
}
puts $handle [join $body "\n"]
close $handle
file rename -force $written_sdc.partial $written_sdc
puts "write_sdc: $written_sdc, [llength $recorded] commands recorded"
