# Placed-partition gate for CI: constraints, macros and supplies

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(CI_ODB)

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# constraints of one mode; a session reads one SDC, because read_sdc adds to
# what was read before
foreach sdc $::env(CI_SDC) {
    sta::redirect_string_begin
    read_sdc $sdc
    set read_text [sta::redirect_string_end]

    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops
    set check_text [sta::redirect_string_end]

    foreach line [split $read_text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            fail "[file tail $sdc]: $line"
        } else {
            puts "note: [file tail $sdc] printed: $line"
        }
    }
    foreach line [split $check_text "\n"] {
        if {[string trim $line] ne ""} {
            fail "[file tail $sdc]: check_setup: [string trim $line]"
        }
    }
    puts "read [file tail $sdc]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "macros checked: [llength $boxes]"
if {[llength $boxes] == 0} {
    fail "no macro found"
}

# supplies
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}
if {[llength $supply_nets] < 2} {
    fail "expected a power and a ground net, found: $supply_nets"
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
            incr loose
            if {$loose <= 10} {
                fail "supply pin [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
            }
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are not on a supply net"
}
foreach name $supply_nets {
    if {[catch {check_power_grid -net $name} result] || $result == 0} {
        fail "check_power_grid on $name: $result"
    }
}

if {[llength $failures] > 0} {
    puts "ci_place_check: [llength $failures] failures"
    exit 1
}
puts "ci_place_check: passed"
