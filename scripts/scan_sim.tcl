# Netlist and chain lengths for the scan shift simulation

set out $::env(SCAN_OUT)
set ports $::env(SCAN_PORTS)
file mkdir $out

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

write_verilog $out/netlist.v

# Empty modules for hardened partitions, so that only this level's chains shift
set stubs [open $out/blackboxes.v w]
puts $stubs "// written by scripts/scan_sim.tcl: hardened partitions as empty modules"
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
            continue
        }
        set widths {}
        set directions {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$mterm getName]
            set bit -1
            regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
            if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
                dict set widths $name [expr {$bit + 1}]
            }
            dict set directions $name [string tolower [$mterm getIoType]]
        }
        puts $stubs "module [$master getName] ([join [dict keys $widths] {, }]);"
        dict for {name width} $widths {
            set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
            puts $stubs "    [dict get $directions $name] $range$name;"
        }
        puts $stubs "endmodule"
    }
}
close $stubs

# Chain loads of a net: scan inputs, lockup latches and scan outputs, seen
# through buffers, delay cells and inverters
proc chain_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list cell $inst $inverted]
            } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                lappend found [list latch $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

# A cell's clock edge in shift, found back through buffers, inverters, clock
# gates and the test side of the clock muxes
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set falling 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set falling [expr {!$falling}]
            set input A
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set input CLK
        } elseif {[string match sg13g2_mux2_* $master]} {
            set input A1
        } else {
            set input A
        }
        set net [[$driver findITerm $input] getNet]
    }
    return $falling
}

# Trace every chain from its scan input
set listing [open $out/chains.txt w]
set orders {}
foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set cells {}
    set latches 0
    set falling 0
    set inverted 0
    set seen {}
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {[llength $cells] ? [[lindex $cells end] getName] : "scan_in\[$port\]"}]
            utl::error FLW 90 "chain $port has [llength $loads] chain loads after $after"
        }
        lassign [lindex $loads 0] kind object polarity
        set inverted [expr {$inverted ^ $polarity}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$port\]"} {
                utl::error FLW 91 "chain $port ends on [$object getName]"
            }
            break
        }
        if {[dict exists $seen [$object getId]]} {
            utl::error FLW 92 "chain $port loops at [$object getName]"
        }
        dict set seen [$object getId] 1
        if {$kind eq "cell"} {
            lappend cells $object
            incr falling [falling_edge $object]
        } else {
            incr latches
        }
        set net [[$object findITerm Q] getNet]
    }
    puts $listing "$port [llength $cells] $latches $inverted"
    puts [format "chain %d: %d cells (%d on the falling edge), %d lockup latches, %s, %s to %s" \
        $port [llength $cells] $falling $latches [expr {$inverted ? "inverted" : "not inverted"}] \
        [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    dict set orders $port $cells
}
close $listing

# Bad copy: the middle cell of the first chain drops out, because the next
# cell takes its scan input from the same net
set cells [dict get $orders [lindex $ports 0]]
set middle [expr {[llength $cells] / 2}]
set skipped [lindex $cells $middle]
set next [lindex $cells [expr {$middle + 1}]]
set source [[$skipped findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $source
puts "bad copy: [$next getName] SCD moved to net [$source getName], so [$skipped getName] is skipped"
write_verilog $out/netlist_bad.v
