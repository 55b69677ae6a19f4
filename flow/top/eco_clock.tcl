# Clock ECO on the second ECO stage's database: the frame-store SRAMs'
# clock taps, and where needed their capture rows, are padded back to their
# lead on extracted wires, timing is
# repaired, and the touched nets are routed again; while the extraction of
# that round reads a setup or hold miss, repair rounds on the extracted
# wires follow.
#
# The route stage balances each SRAM to its capture row less
# sram_clock_lead (0.45 ns) on the global route's estimate. On t23's
# extracted wires, after the ECO had given the SRAM feed net a copy of its
# driver, the SRAMs led their rows by 0.63 to 0.80 ns, and the earliest
# SRAM clock stood 0.95 ns before the latest top register (flat timing of
# make handoff: 1.002 ns of core_clk skew across the block at slow, limit
# 0.8). Each SRAM tap is now padded to its row's first register less the
# lead, and no earlier than the latest top register less 0.71 ns: the
# block's limit, read on late arrivals with the 5% derate (0.8 / 1.05 =
# 0.76 ns), less 0.05 ns of margin.
#
# The first ECO's script gives the session: it reads eco_more.odb and its
# extraction, and with no rounds asked for it saves the database unchanged.
# The clock ECO's round runs between that script's begin_eco_round and
# finish_eco_round, as its own rounds do.
set ::eco_from eco_more
set ::eco_to eco_clock
set ::eco_rounds 0
source [file dirname [info script]]/eco.tcl

set skew_budget 0.71
# Most repair rounds on the extracted wires after the clock round
set clock_eco_rounds 2

# Latest top register and the SRAM targets, at the slow corner
set latest 0.0
dict for {tap pins} $balance_registers {
    foreach pin $pins {
        set latest [expr {max($latest, [clock_arrival $pin core_clk])}]
    }
}
set floor [expr {$latest - $skew_budget}]
puts [format "SRAM clocks: latest top register %.3f ns, earliest SRAM at %.3f ns" $latest $floor]

set snapshot [begin_eco_round]

# The targets lie above the floor by the balance tolerance, so that a tap
# padded to within the tolerance of its target stays at or above it.
dict for {tap pins} $balance_srams {
    lassign $pins macro row
    set first [tcl::mathfunc::min {*}[lmap pin $row {clock_arrival $pin core_clk}]]
    set target [expr {max($first - $sram_clock_lead, $floor + $balance_tolerance)}]
    pad_tap $tap [list $macro] $target extracted
}

# Where the floor holds an SRAM too close to its capture row, the row moves
# later instead. In t34 the latest top register stood at 4.578 ns (five
# registers behind a clock-pin slew buffer), so FS0's and FS1's SRAMs could
# come no earlier than 3.91 ns on the estimate, and their rows, which begin
# at 4.24 and 4.28 ns, led by 0.26 and 0.32 ns once extracted, while FS2's
# and FS3's rows begin at 4.36 and 4.39 ns. Each row is the tree of one clock
# gate (the bank's capture_clk), so a pad on that gate's clock input moves
# the row (and any spare flops on its tree) by the same delay at every
# register. A row that leads by less than the lead and one tolerance is
# padded to its SRAM's arrival plus the lead and one tolerance, which the extraction
# of the new pads and wires has taken back in part (0.03 to 0.07 ns on the
# SRAM taps in t34), and its latest register stays at or below the latest
# top register, so the block's skew does not grow.
proc row_gate {row} {
    set pin [lindex $row 0]
    set inst [odb_inst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            break
        }
        set iterm [$inst findITerm A]
    }
    if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        return ""
    }
    # the gate must clock the row and nothing else but spare flops (the
    # tree builder hangs two on each of FS0's and FS3's gates in t34)
    set sinks 0
    set pending [list [$driver getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] && ![$load isClocked]} {
                continue
            }
            set cell [$load getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$cell getMaster] getName] ne "sg13g2_antennanp"
                      && ![string match spare_* [$cell getName]]} {
                incr sinks
            }
        }
    }
    if {$sinks != [llength $row]} {
        puts "capture row of [llength $row] registers: gate [$inst getName] clocks $sinks sinks, not padded"
        return ""
    }
    return [$inst getName]
}

proc pad_row {tap macro row latest} {
    global pad_cells sram_clock_lead balance_tolerance
    set block [ord::get_db_block]
    set sram [clock_arrival $macro core_clk]
    set want [expr {$sram + $sram_clock_lead + $balance_tolerance}]
    set times [lmap pin $row {clock_arrival $pin core_clk}]
    set first [tcl::mathfunc::min {*}$times]
    set first_before $first
    if {$first >= $want} {
        return
    }
    set gate [row_gate $row]
    if {$gate eq ""} {
        puts [format "capture row of %s: lead %.3f ns, no gate of its own, not padded" $tap [expr {$first - $sram}]]
        return
    }
    set location [lmap value [[$block findInst $gate] getLocation] {um $value}]
    # One pad a row, and no pad is removed: in t35's first two builds the
    # net between a gate and its first pad was left unrouted wherever a
    # second pad had been inserted and removed again (the incremental
    # global route lost track of it). The pad starts as the smallest cell
    # and takes the next larger one while the row is still short of its
    # target, and goes back to the one before where the row would pass its
    # target by more than the tolerance or its latest register would pass
    # the latest top register. A row within 0.10 ns of the latest top
    # register (more than the 0.08 ns that a sg13g2_buf_2 pad added in t35)
    # gets no pad.
    set times [lmap pin $row {clock_arrival $pin core_clk}]
    if {[tcl::mathfunc::max {*}$times] + 0.10 > $latest} {
        puts [format "capture row of %s: lead %.3f ns, latest register %.3f ns within 0.10 ns of %.3f, not padded" \
            $tap [expr {$first - $sram}] [tcl::mathfunc::max {*}$times] $latest]
        return
    }
    set cells [lreverse $pad_cells]
    set index 0
    while {[$block findInst row_pad_$index] ne "NULL"} {
        incr index
    }
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $gate/CLK] -location $location \
        -buffer_name row_pad_$index -net_name row_pad_net_$index
    # insert_buffer appends a number to the name that it is given
    set pad [[[[[[$block findInst $gate] findITerm CLK] getNet] getFirstOutput] getInst] getName]
    if {![string match row_pad_* $pad]} {
        error "pad_row: the clock input of $gate is driven by $pad, not by a row pad"
    }
    set kept [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
        set times [lmap pin $row {clock_arrival $pin core_clk}]
        if {[tcl::mathfunc::min {*}$times] >= $want} {
            break
        }
        replace_cell $pad $cell
        set times [lmap pin $row {clock_arrival $pin core_clk}]
        if {[tcl::mathfunc::max {*}$times] > $latest
            || [tcl::mathfunc::min {*}$times] > $want + $balance_tolerance} {
            replace_cell $pad $kept
            break
        }
        set kept $cell
    }
    set times [lmap pin $row {clock_arrival $pin core_clk}]
    puts [format "capture row of %s: gate %s, row from %.3f to %.3f ns, SRAM %.3f, lead %.3f (was %.3f)" \
        $tap $gate [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sram \
        [expr {[tcl::mathfunc::min {*}$times] - $sram}] [expr {$first_before - $sram}]]
}
dict for {tap pins} $balance_srams {
    lassign $pins macro row
    pad_row $tap $macro $row $latest
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1

finish_eco_round $snapshot "clock ECO"
set misses [eco_misses]
set clock_misses $misses
puts "clock ECO, extracted wires: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"

# The round's repair times the nets of new and removed pads with no
# parasitics, since they have none until the round is extracted, so the
# extraction can read a path worse than the repair left it: in the clean
# run of 77521d3, FS3's capture_data[23] read +0.070 ns after repair and
# -0.012 ns once extracted, with FS3's tap 0.37 ns later. While setup or
# hold is missed, rounds follow that repair on the extracted wires alone and
# move no clock tap, as the first ECO's last round does. Other misses (an
# SRAM output load in t27) do not start a round.
proc timing_misses {misses} {
    return [lsearch -all -inline -regexp $misses {^(setup|hold) }]
}
set rounds 0
while {[llength [timing_misses $misses]] && $rounds < $clock_eco_rounds} {
    incr rounds
    set snapshot [begin_eco_round]
    repair_design_all -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.1
    finish_eco_round $snapshot "clock ECO round $rounds"
    set misses [eco_misses]
    puts "clock ECO round $rounds, extracted wires: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
}

write_eco_report [list "Clock ECO, extracted wires at sign-off's corner RC, 5% OCV" \
    [format "SRAM clocks no earlier than %.3f ns at slow (latest top register %.3f ns less %.2f)" \
        $floor $latest $skew_budget] \
    "after the clock round: [expr {[llength $clock_misses] ? [join $clock_misses {, }] : {no misses}}]" \
    "after the clock ECO ($rounds repair rounds): [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"]
