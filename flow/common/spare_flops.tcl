# SPARE FLOPS BESIDE THEIR GROUPS
# The spare flops stay free for the clock tree builder and for repair, so the legalization after
# repair may move them like any other flop. On release 1.3's first top layout it moved group 3's
# flop 13 um away from its group at the crowded south edge, and the APB bridge's cells there were
# then 35.3 um from the nearest spare flop, against a bound of 32 um.
#
# hold_spare_flops puts every spare flop that stands more than `reach` um (Manhattan, lower left
# corners) from its group's tie on the free sites nearest to that tie, in a row of the right
# orientation, and fails where no such place lies within `search` um. It runs after the stage's
# last legalization, so nothing moves the flop again in that stage. It changes only the flops'
# places; the tree builder and routing see them where they end.
# Adds a box to the occupied spans of each row that it overlaps. Rows are one height and start
# from the lowest row's edge; the caller holds the spans in a variable named taken.
proc spare_flops_take {taken_name box} {
    upvar 1 $taken_name taken
    lassign $box x_min y_min x_max y_max
    set base $::spare_flops_row_base
    set height $::spare_flops_row_height
    set y [expr {$base + (($y_min - $base) / $height) * $height}]
    for {} {$y < $y_max} {incr y $height} {
        if {$y + $height > $y_min} { dict lappend taken $y [list $x_min $x_max] }
    }
}

proc hold_spare_flops {reach {search 20.0}} {
    set db_block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_dbu [expr {round($reach * $dbu)}]
    set search_dbu [expr {round($search * $dbu)}]

    # Row segments by their lower edge, and the occupied spans of each row, from every placed
    # instance and every placement blockage.
    set rows {}
    set heights {}
    set base ""
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
        dict set heights [$box dy] 1
        if {$base eq "" || [$box yMin] < $base} { set base [$box yMin] }
    }
    if {[dict size $heights] != 1} { error "spares: rows of more than one height: [dict keys $heights]" }
    set ::spare_flops_row_base $base
    set ::spare_flops_row_height [lindex [dict keys $heights] 0]
    set taken {}
    set flops {}
    foreach inst [$db_block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[regexp {^spare_(\d+)_flop_\d+$} [$inst getName] -> group]} {
            lappend flops [list $inst $group $span]
        }
        # A macro takes its halo too, where the block sets one.
        if {[[$inst getMaster] isBlock] && [info exists ::macro_halo]} {
            set halo [expr {round($::macro_halo * $dbu)}]
            set span [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
        spare_flops_take taken $span
    }
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        spare_flops_take taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $flops]} { error "spares: no spare flop to hold beside its group" }

    set moved 0
    set farthest 0
    foreach entry [lsort -integer -index 1 $flops] {
        lassign $entry inst group span
        set tie [$db_block findInst spare_${group}_tie]
        if {$tie eq "NULL"} { error "spares: group $group has no tie" }
        lassign [$tie getLocation] tie_x tie_y
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        if {$distance <= $reach_dbu} {
            set farthest [expr {max($farthest, $distance)}]
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        dict for {row_y segments} $rows {
            set dy [expr {abs($row_y - $tie_y)}]
            if {$dy > $search_dbu || $height != $::spare_flops_row_height} continue
            set spans [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
            foreach segment $segments {
                lassign $segment row_x_min row_x_max orient site_width
                # The free stretches of the segment between the occupied spans.
                set gaps {}
                set left $row_x_min
                foreach span_x $spans {
                    lassign $span_x from to
                    if {$to <= $left || $from >= $row_x_max} continue
                    if {$from > $left} { lappend gaps [list $left $from] }
                    set left [expr {max($left, $to)}]
                }
                if {$left < $row_x_max} { lappend gaps [list $left $row_x_max] }
                foreach gap $gaps {
                    lassign $gap from to
                    # The site in the gap nearest to the tie, on the segment's site grid.
                    set first [expr {$row_x_min + (($from - $row_x_min + $site_width - 1) / $site_width) * $site_width}]
                    set last [expr {$row_x_min + (($to - $width - $row_x_min) / $site_width) * $site_width}]
                    if {$last < $first} continue
                    set place_x [expr {$row_x_min + (($tie_x - $row_x_min) / $site_width) * $site_width}]
                    set place_x [expr {min(max($place_x, $first), $last)}]
                    set cost [expr {abs($place_x - $tie_x) + $dy}]
                    if {$cost > $search_dbu} continue
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place_x $row_y $orient] }
                }
            }
        }
        if {$best eq ""} {
            error "spares: no free place for [$inst getName] within $search um of its group's tie"
        }
        lassign $best cost place_x place_y orient
        $inst setOrient $orient
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        spare_flops_take taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts [format "spares: %s moved from (%.2f %.2f), %.2f um from its group's tie, to (%.2f %.2f), %.2f um from it" \
            [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] \
            [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}] [expr {double($cost) / $dbu}]]
        set farthest [expr {max($farthest, $cost)}]
        incr moved
    }
    puts [format "spares: %d of %d spare flops moved back beside their groups; the farthest now %.2f um from its tie" \
        $moved [llength $flops] [expr {double($farthest) / $dbu}]]
}
