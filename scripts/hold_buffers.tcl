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
set limit_pct 8.0
set faults {}

# CELLS
# The router's hold repair names every buffer it inserts holdN, and the counts of the stage logs
# of clock tree and routing add up to the number of such cells in the database. Fill, decaps
# and taps are left out of the total.
set total_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set delay_cells 0
set hold_masters {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    incr cell_count
    if {[string match HB* [$master getName]]} { incr delay_cells }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}

# VERDICT
# Delay cells with no hold buffer by name would mean that the repair's naming has changed, and
# the share could not be measured.
if {$cell_count == 0} { lappend faults "no standard cells in $design" }
if {$hold_count == 0 && $delay_cells > 0} {
    lappend faults "$delay_cells delay cells but no cell named holdN; the hold repair's naming is not the one this check reads"
}
puts "hold-buffers $block: $design"
puts "hold-buffers $block: $hold_count hold buffers, [format %.2f $hold_area] um2 of [format %.2f $total_area] um2 in $cell_count cells"
puts "hold-buffers $block: masters [join [lmap {name count} $hold_masters { format %s:%d $name $count }] { }]"
foreach fault $faults { puts "hold-buffers $block: FAULT: $fault" }
if {[llength $faults]} {
    puts "hold-buffers $block: not measured, limit under [format %.0f $limit_pct]%: FAIL"
    exit 1
}
set share [expr {100.0 * $hold_area / $total_area}]
set verdict [expr {$share < $limit_pct ? "PASS" : "FAIL"}]
puts "hold-buffers $block: [format %.2f $share]% of standard-cell area, limit under [format %.0f $limit_pct]%: $verdict"
if {$verdict ne "PASS"} { exit 1 }
