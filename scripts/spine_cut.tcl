# Where the spine meets the middle section: P1's east edge and P2's west
# edge, and the spine's rows from the partitions' north edge to the core's
read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "brx_carrier" ? $inst : [continue]}}]]
if {[llength $partitions] != 4} {
    error "spine: expected 4 partitions, found [llength $partitions]"
}
set dbu [$block getDbUnitsPerMicron]
set north [expr {[[[lindex $partitions 1] getBBox] yMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set out [open $::env(SPINE_CUTS) w]
puts $out [format "west %.2f %.2f %.2f" [expr {[[[lindex $partitions 1] getBBox] xMax] / double($dbu)}] $north $core_top]
puts $out [format "east %.2f %.2f %.2f" [expr {[[[lindex $partitions 2] getBBox] xMin] / double($dbu)}] $north $core_top]
close $out
