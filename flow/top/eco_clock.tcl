# Clock ECO on the second ECO stage's database: the frame-store SRAMs'
# clock taps are padded back to their lead on extracted wires, timing is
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
