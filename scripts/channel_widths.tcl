# DESIGN
# CHECK_EDIT may name a change to the design, so that the check can be seen to fail on a bad input.
set block $::env(BLOCK)
set design $::env(CHECK_DESIGN)
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit_um 10.0
set faults {}
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# TILES
# Tile u_tile_R_C stands in row R from the north and column C from the west.
set tiles {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "mac_tile"} continue
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
        lappend faults "tile instance [$inst getName] has no row and column in its name"
        continue
    }
    dict set tiles "$row $column" $inst
}
if {[dict size $tiles] != 16} { lappend faults "[dict size $tiles] tiles, not 16" }

# CHANNELS
# A channel lies between two neighbouring tiles, which must face each other across it.
set widest 0
set channels {}
dict for {place inst} $tiles {
    lassign $place row column
    set box [$inst getBBox]
    foreach {kind neighbour_place} [list vertical "$row [expr {$column + 1}]" horizontal "[expr {$row + 1}] $column"] {
        if {![dict exists $tiles $neighbour_place]} continue
        set neighbour [dict get $tiles $neighbour_place]
        set other [$neighbour getBBox]
        if {$kind eq "vertical"} {
            set width [expr {[$other xMin] - [$box xMax]}]
            set facing [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
            set channel "vertical channel [expr {$column + 1}]"
        } else {
            set width [expr {[$box yMin] - [$other yMax]}]
            set facing [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
            set channel "horizontal channel [expr {$row + 1}]"
        }
        set pair "[$inst getName] and [$neighbour getName]"
        if {$width <= 0} { lappend faults "$pair overlap or touch, no $kind channel between them"; continue }
        if {$facing <= 0} { lappend faults "$pair do not face each other across the $channel" }
        dict lappend channels $channel $width
        set widest [expr {max($widest, $width)}]
        if {$width > $limit_um * $dbu} { lappend faults "$channel between $pair is [um $width] um" }
    }
}
if {[dict size $channels] != 6} { lappend faults "[dict size $channels] channels measured, not 3 vertical and 3 horizontal" }

# VERDICT
puts "channel-widths $block: $design"
foreach channel [lsort [dict keys $channels]] {
    set widths [lsort -integer [dict get $channels $channel]]
    puts "channel-widths $block: $channel, [llength $widths] tile pairs, [um [lindex $widths 0]] to [um [lindex $widths end]] um"
}
foreach fault $faults { puts "channel-widths $block: FAULT: $fault" }
if {![dict size $channels]} {
    puts "channel-widths $block: not measured, limit at most [format %.0f $limit_um] um: FAIL"
    exit 1
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts "channel-widths $block: widest channel [um $widest] um, limit at most [format %.0f $limit_um] um: $verdict"
if {$verdict ne "PASS"} { exit 1 }
