# PIN TRACKS
# Tracks of a pin layer between low and high (database units), less those that the grid's
# straps cover. The axis is x for pins on the north and south edges, y for west and east.
proc free_tracks {layer_name axis low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$axis eq "x"} {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                } else {
                    lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set clear 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}
