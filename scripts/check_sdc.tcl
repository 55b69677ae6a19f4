# Written SDC of one level, mode and corner, read alone and timed against
# the project SDC's figures from the same layout
#
# usage: CHECK_LEVEL=brx|brx_carrier CHECK_MODE=func|shift CHECK_CORNER=slow_1p08V_125C|fast_1p32V_m40C \
#        CHECK_SDC=written.sdc CHECK_FIGURES=project.figures CHECK_NETLIST=final.v CHECK_SPEF=corner.spef \
#        [CHECK_CARRIER_VIEWS=dir] sta -no_init -threads 2 -exit scripts/check_sdc.tcl

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set figures_file $::env(CHECK_FIGURES)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set corner_name [lindex [split $corner _] 0]
set label "$level $mode $corner_name"
set failures 0
set passes 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    global passes
    puts "PASS: $message"
    incr passes
}

proc finish {} {
    global failures passes label
    if {$failures > 0 || $passes == 0} {
        puts "check_sdc: $label FAIL, $failures of [expr {$failures + $passes}] checks failed"
        exit 1
    }
    puts "check_sdc: $label PASS, $passes checks"
    exit 0
}

# Inputs
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
switch -- $corner_name {
    slow {
        set libs [list $cell_dir/sg13g2_stdcell_$corner.lib $cell_dir/${sram}_slow_1p08V_125C.lib]
    }
    fast {
        set libs [list $cell_dir/sg13g2_stdcell_$corner.lib $cell_dir/${sram}_fast_1p32V_m55C.lib]
    }
    default {
        fail "corner $corner is neither slow nor fast"
        finish
    }
}
if {$level eq "brx"} {
    lappend libs [file join $::env(CHECK_CARRIER_VIEWS) brx_carrier_$corner_name.lib]
}
set missing 0
foreach file [concat $libs [list $sdc $figures_file $netlist $spef]] {
    if {![file readable $file]} {
        fail "missing input $file"
        incr missing
    }
}
if {$missing > 0} {
    finish
}

# Project SDC's figures, as the generator timed them
set scopes {all inputs outputs}
set project {}
set handle [open $figures_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(setup|hold) (all|inputs|outputs) wns (\S+) tns (\S+) endpoints (\d+)$} $line -> check scope wns tns count]
        && ([string is double -strict $wns] || $wns eq "none") && [string is double -strict $tns]} {
        dict set project "$check $scope" [dict create wns $wns tns $tns endpoints $count]
    }
}
close $handle
foreach check {setup hold} {
    foreach scope $scopes {
        if {![dict exists $project "$check $scope"]} {
            fail "no $check figures of $scope in $figures_file"
        }
    }
}
if {$failures > 0} {
    finish
}

# The file stands alone
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[string match "#*" [string trim $line]]} {
        continue
    }
    if {[regexp {(^|[\s\[;])(source|proc|at_mean_arrival|mean_clock_arrival)\s} $line -> before word]} {
        fail "[file tail $sdc] line $number calls $word"
    }
    if {[regexp {(^|[\s\{"])(/[A-Za-z]\S*)} $line -> before path]} {
        fail "[file tail $sdc] line $number holds the absolute path $path"
    }
}
if {![regexp -line "^# $level, .*, $corner_name corner \\($corner\\) only$" $text]} {
    fail "[file tail $sdc] does not say that it is for $corner alone"
}

# Netlist and parasitics
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level

# Read from Verilog, the partition's names keep their / escaped, which is
# how its SPEF gives them under its own divider (|), so the SPEF is read
# as it stands.
sta::redirect_string_begin
set code [catch {read_spef $spef} message]
set warnings [sta::redirect_string_end]
set unmatched [regexp -all -line {^Warning.* not found\.$} $warnings]
if {$code != 0 || $unmatched > 0} {
    fail "[file tail $spef] does not fit the netlist: [expr {$code ? $message : "$unmatched names not found"}]"
    finish
}

# Constraints: every warning while reading is a failure, and so is an error
sta::redirect_string_begin
set code [catch {source $sdc} message]
set warnings [sta::redirect_string_end]
if {$code != 0} {
    fail "[file tail $sdc] is not read: $message"
}
foreach line [split $warnings "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "[file tail $sdc]: [string trim $line]"
    }
}
if {$code != 0} {
    finish
}

# Sign-off's checks beside the SDC
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Figures against the project SDC's: every path, then the paths from the
# inputs and to the outputs alone, since those are what the resolved
# arrivals move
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
    return [dict create wns $worst tns $total endpoints [dict size $slacks]]
}

set tolerance 0.001
foreach {check side} {setup max hold min} {
    foreach scope $scopes {
        switch -- $scope {
            all {
                set written [path_figures $side]
            }
            inputs {
                set written [path_figures $side -from [all_inputs -no_clocks]]
            }
            outputs {
                set written [path_figures $side -to [all_outputs]]
            }
        }
        set theirs [dict get $project "$check $scope"]
        set name "$label $check, $scope"
        foreach figure {wns tns} {
            set ours [dict get $written $figure]
            set reference [dict get $theirs $figure]
            if {$ours eq "none" || $reference eq "none"} {
                set line "$name: [string toupper $figure] $ours, project SDC $reference"
                set same [expr {$ours eq $reference}]
            } else {
                set line [format "%s: %s %.4f ns, project SDC %.4f ns" $name [string toupper $figure] $ours $reference]
                set same [expr {abs($ours - $reference) <= $tolerance}]
            }
            if {$same} {
                pass $line
            } else {
                fail $line
            }
        }
        set line "$name: [dict get $written endpoints] endpoints, project SDC [dict get $theirs endpoints]"
        if {[dict get $written endpoints] == [dict get $theirs endpoints]} {
            pass $line
        } else {
            fail $line
        }
    }
}

finish
