# Spare cells for metal-only changes
#
# Each group holds a few gates and scan flops beside the logic that a later
# fix is most likely to touch. Every input is tied low by the group's own
# tie cell and every output is left open. The flops' clock pins are the
# exception: each takes the clock net of the nearest register of its group's
# logic, so that timing sees no unclocked register and a fix needs no clock
# wire. Gates, tie cells and tie nets are dont_touch, so that repair neither
# sizes nor removes them. The flops stay free, because a dont_touch flop
# stops the clock tree builder (ODB-0370).
# Every name starts with spare_, and spare_cell_count counts them.
set ::spare_group_cells {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_2
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}

# Seeds for count groups among the placed cells whose names match pattern:
# the cells are cut into count slices along x, and each group takes the
# middle cell of its slice in y.
proc spare_seeds {pattern count} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced]
            && ![[$inst getMaster] isBlock]} {
            lappend cells [concat [$inst getLocation] [$inst getName]]
        }
    }
    if {[llength $cells] < $count} {
        error "spare cells: $pattern matches [llength $cells] placed cells, fewer than $count groups"
    }
    set cells [lsort -integer -index 0 $cells]
    set seeds {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * [llength $cells] / $count}]
        set last [expr {($group + 1) * [llength $cells] / $count - 1}]
        set slice [lsort -integer -index 1 [lrange $cells $first $last]]
        lappend seeds [lrange [lindex $slice [expr {[llength $slice] / 2}]] 0 1]
    }
    return $seeds
}

# Clock net of the register nearest to (x, y) among the cells matching
# pattern
proc nearest_clock_net {pattern x y} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$clock getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare cells: no register matches $pattern"
    }
    return $best
}

proc add_spare_group {name pattern x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [nearest_clock_net $pattern $x $y]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $net
    set placed [list $tie]
    set index 0
    foreach master $::spare_group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        lappend placed $inst
        incr index
    }
    foreach inst $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# groups: pairs of a cell name pattern and a number of groups
proc place_spare_cells {groups} {
    set number 0
    foreach {pattern count} $groups {
        foreach seed [spare_seeds $pattern $count] {
            add_spare_group [format spare_%02d $number] $pattern {*}$seed
            incr number
        }
    }

    # global_connect skips dont_touch cells (ODB-0383), so the supplies
    # come first.
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *dfr* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return [spare_cell_count]
}

# Spare gates and flops, tie cells left out; fails if a group lost a cell
# or a cell its supply.
proc spare_cell_count {} {
    set count 0
    set ties 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                }
            }
            if {[string match *_tie [$inst getName]]} {
                incr ties
            } else {
                incr count
            }
        }
    }
    if {$count != $ties * [llength $::spare_group_cells]} {
        error "spare cells: $count cells in $ties groups of [llength $::spare_group_cells]"
    }
    return $count
}
