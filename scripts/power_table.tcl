# Power table of both levels and the whole block at each corner
#
# usage: POWER_OUT=dir POWER_TOP_SIGNOFF=dir POWER_CARRIER_SIGNOFF=dir sta -no_init -exit scripts/power_table.tcl

set out $::env(POWER_OUT)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set copies 4
set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        puts "power_table: [llength $failures] failures"
        exit 1
    }
    puts "power_table: pass"
    exit 0
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc number {text key file} {
    if {[regexp -line "^$key (\\S+)\$" $text -> value] && [string is double -strict $value]} {
        return $value
    }
    fail "no number for $key in $file"
    return ""
}

# Results of each level and corner
set results {}
foreach level {brx brx_carrier} {
    foreach corner $corners {
        set file [file join $out ${level}_$corner power.txt]
        if {![file readable $file]} {
            fail "missing result $file"
            continue
        }
        set text [read_text $file]
        foreach key {run source} {
            if {![regexp -line "^$key (.+)\$" $text -> value]} {
                fail "no $key in $file"
                set value ?
            }
            dict set results $level $corner $key $value
        }
        foreach name {internal switching leakage total} {
            dict set results $level $corner $name [number $text ${name}_mw $file]
        }
    }
}
if {[llength $failures] > 0} {
    finish
}

# Whole block
# The top's own figure holds its cells and its four SRAMs. The partition's
# timing view carries no power, so each copy is added with the partition's
# own figure at the same corner.
foreach corner $corners {
    foreach name {internal switching leakage total} {
        dict set results block $corner $name [expr {[dict get $results brx $corner $name] + \
            $copies * [dict get $results brx_carrier $corner $name]}]
    }
    dict set results block $corner run "[dict get $results brx $corner run] + $copies x [dict get $results brx_carrier $corner run]"
    dict set results block $corner source "as brx and brx_carrier"
}

# Typical against sign-off
# Sign-off's figure for the top already counts each partition copy with the
# partition's own typical power, so it is compared with the whole block.
set tolerance_pct 0.1
set comparison {}
foreach {level row variable} {brx block POWER_TOP_SIGNOFF brx_carrier brx_carrier POWER_CARRIER_SIGNOFF} {
    set report [file join $::env($variable) report.json]
    if {![file readable $report]} {
        fail "missing input $report"
        continue
    }
    if {![regexp {"power_mw":\s*([-+0-9.eE]+)} [read_text $report] -> signed] || ![string is double -strict $signed]} {
        fail "no power_mw in $report"
        continue
    }
    set own [dict get $results $row typ_1p20V_25C total]
    set off_pct [expr {100.0 * ($own - $signed) / $signed}]
    set line [format "%s typical: %.4f mW here, %.4f mW at sign-off (%+.4f %%)" $level $own $signed $off_pct]
    lappend comparison $line
    puts $line
    if {abs($off_pct) > $tolerance_pct} {
        fail [format "%s typical power is %+.3f %% from sign-off's, over %.1f %%" $level $off_pct $tolerance_pct]
    }
}

# Table
set table [open [file join $out power.rpt] w]
set format "%-12s %-16s %9s %9s %9s %9s  %-50s %s"
puts $table [format $format level corner internal switching leakage total "activity source" run]
foreach {row label} [list brx brx brx_carrier brx_carrier block "brx + ${copies}x"] {
    foreach corner $corners {
        set figures [dict get $results $row $corner]
        puts $table [format $format $label $corner \
            [format %.3f [dict get $figures internal]] [format %.3f [dict get $figures switching]] \
            [format %.4f [dict get $figures leakage]] [format %.3f [dict get $figures total]] \
            [dict get $figures source] [dict get $figures run]]
    }
}
puts $table ""
foreach line $comparison {
    puts $table $line
}
close $table
puts [read_text [file join $out power.rpt]]
finish
