# DESIGN
# CHECK_EDIT may name a change to the design, so that the check can be seen to fail on a bad input.
set block $::env(BLOCK)
set design $::env(CHECK_DESIGN)
source flow/$block/setup.tcl
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# LIMIT
# The floorplan check's bound on the placed design holds for the final one too, and never
# above 75%.
set limit_pct 75.0
set floorplan_check [read [open scripts/check_floorplan.tcl]]
if {[regexp {\$utilization > ([0-9.]+)} $floorplan_check -> bound]} {
    set limit_pct [expr {min($limit_pct, 100.0 * $bound)}]
} else {
    lappend faults "scripts/check_floorplan.tcl gives no utilization bound"
}

# Area in um2 of the union of boxes {x0 y0 x1 y1} in database units, by horizontal slabs.
proc union_area {boxes} {
    set edges [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set boxes [lsort -integer -index 1 $boxes]
    set next 0
    set active {}
    set area 0.0
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set low [lindex $edges [expr {$index - 1}]]
        set high [lindex $edges $index]
        while {$next < [llength $boxes] && [lindex $boxes $next 1] <= $low} {
            lappend active [lindex $boxes $next]
            incr next
        }
        set active [lmap box $active { if {[lindex $box 3] <= $low} continue; set box }]
        set spans [lsort -integer -index 0 [lmap box $active { list [lindex $box 0] [lindex $box 2] }]]
        set covered 0
        set reach {}
        foreach span $spans {
            lassign $span start end
            if {$reach eq "" || $start > $reach} {
                set covered [expr {$covered + $end - $start}]
                set reach $end
            } elseif {$end > $reach} {
                set covered [expr {$covered + $end - $reach}]
                set reach $end
            }
        }
        set area [expr {$area + double($covered) * ($high - $low)}]
    }
    return [expr {$area / ($::dbu * $::dbu)}]
}

# CORE LESS MACROS AND BLOCKAGES
set core [$db_block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc clip {x0 y0 x1 y1} {
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    set box [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
                  [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} { return {} }
    return [list $box]
}
set macro_boxes {}
set blockage_boxes {}
set macro_count 0
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes {*}[clip [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr macro_count
}
foreach blockage [$db_block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes {*}[clip [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_area [union_area [list $core_box]]
set macro_area [union_area $macro_boxes]
set taken_area [union_area [concat $macro_boxes $blockage_boxes]]
set free_area [expr {$core_area - $taken_area}]

# STANDARD CELLS
# Taps count, as in the floorplan check; fill and decaps, which the router adds last, do not.
set cell_area 0.0
set cell_count 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cell_count
}

# VERDICT
if {$cell_count == 0} { lappend faults "no standard cells in $design" }
if {$free_area <= 0} { lappend faults "macros and blockages cover the whole core" }
puts "utilization $block: $design"
puts [format "utilization %s: core %.1f um2, %d macros %.1f um2, blockages %.1f um2 more, free %.1f um2" \
    $block $core_area $macro_count $macro_area [expr {$taken_area - $macro_area}] $free_area]
puts [format "utilization %s: %d standard cells, %.1f um2" $block $cell_count $cell_area]
if {[info exists target_utilization]} {
    puts [format "utilization %s: floorplan %.1f%%, the target of flow/%s/setup.tcl" $block [expr {100 * $target_utilization}] $block]
} else {
    puts "utilization $block: floorplan sets no target"
}
foreach fault $faults { puts "utilization $block: FAULT: $fault" }
if {[llength $faults]} {
    puts "utilization $block: not measured, limit at most [format %.0f $limit_pct]%: FAIL"
    exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set verdict [expr {$utilization <= $limit_pct ? "PASS" : "FAIL"}]
puts "utilization $block: final [format %.1f $utilization]% of the free core, limit at most [format %.0f $limit_pct]%: $verdict"
if {$verdict ne "PASS"} { exit 1 }
