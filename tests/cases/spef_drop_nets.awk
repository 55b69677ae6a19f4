# Drops every 50th *D_NET of a SPEF, so that scripts/flat_timing.tcl finds
# loaded nets without parasitics.
#
# usage: awk -f tests/cases/spef_drop_nets.awk IN.spef > OUT.spef

/^\*D_NET/ {
    count++
    dropping = (count % 50 == 0)
}

dropping && /^\*END/ {
    dropping = 0
    next
}

!dropping {
    print
}
