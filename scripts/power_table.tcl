# Power table of the top, each partition copy and the whole block at each corner
#
# usage: POWER_OUT=dir POWER_TOP_SIGNOFF=dir POWER_CARRIER_SIGNOFF=dir sta -no_init -exit scripts/power_table.tcl

set out $::env(POWER_OUT)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set copies {u_carrier0 u_carrier1 u_carrier2 u_carrier3}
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

# Results of each level, copy and corner
set results {}
foreach row [concat brx brx_carrier [lmap copy $copies { string cat brx_carrier_$copy }]] {
    foreach corner $corners {
        set file [file join $out ${row}_$corner power.txt]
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
            dict set results $row $corner $key $value
        }
        foreach name {internal switching leakage total} {
            dict set results $row $corner $name [number $text ${name}_mw $file]
        }
    }
}
if {[llength $failures] > 0} {
    finish
}

# Whole block
# The top's own figure holds its cells and its four SRAMs. The partition's
# timing view carries no power, so each copy is added with its own figure.
# Sign-off counts every copy at the partition's figure instead, which the
# row "brx + 4x" repeats for the comparison below.
foreach corner $corners {
    foreach name {internal switching leakage total} {
        set sum [dict get $results brx $corner $name]
        foreach copy $copies {
            set sum [expr {$sum + [dict get $results brx_carrier_$copy $corner $name]}]
        }
        dict set results block $corner $name $sum
        dict set results fourfold $corner $name [expr {[dict get $results brx $corner $name] + \
            [llength $copies] * [dict get $results brx_carrier $corner $name]}]
    }
    dict set results block $corner run "[dict get $results brx $corner run] + replay of [dict get $results brx_carrier $corner run]"
    dict set results block $corner source "as brx and each copy"
    dict set results fourfold $corner run "[dict get $results brx $corner run] + [llength $copies] x [dict get $results brx_carrier $corner run]"
    dict set results fourfold $corner source "as brx and brx_carrier"
}

# Replay against sign-off's activity
# The copy that sign-off traced must give its power again from the replay.
set tolerance_pct 0.1
set comparison {}
foreach corner $corners {
    set replayed [dict get $results brx_carrier_u_carrier0 $corner total]
    set signed [dict get $results brx_carrier $corner total]
    set off_pct [expr {100.0 * ($replayed - $signed) / $signed}]
    set line [format "u_carrier0 %s: %.4f mW replayed, %.4f mW from sign-off's activity (%+.4f %%)" \
        $corner $replayed $signed $off_pct]
    lappend comparison $line
    puts $line
    if {abs($off_pct) > $tolerance_pct} {
        fail [format "u_carrier0 %s power of the replay is %+.3f %% from sign-off's activity, over %.1f %%" \
            $corner $off_pct $tolerance_pct]
    }
}

# Typical against sign-off
# Sign-off's figure for the top counts each partition copy with the
# partition's own typical power, so it is compared with "brx + 4x".
foreach {level row variable} {brx fourfold POWER_TOP_SIGNOFF brx_carrier brx_carrier POWER_CARRIER_SIGNOFF} {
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
set format "%-12s %-16s %9s %9s %9s %9s  %-68s %s"
puts $table [format $format level corner internal switching leakage total "activity source" run]
set rows [list brx brx brx_carrier brx_carrier]
foreach copy $copies {
    lappend rows brx_carrier_$copy $copy
}
lappend rows block block fourfold "brx + [llength $copies]x"
foreach {row label} $rows {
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
