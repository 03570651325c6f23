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
# The router's hold repair names every buffer it inserts holdN, and the hold ECO at the end of
# the route stage names its delay cells hold_eco_N. Both count, and so does every delay cell of
# the kit (HB*), whatever its name, since nothing else places them. Fill, decaps and taps are
# left out of the total.
set total_area 0.0
set hold_area 0.0
set cell_count 0
set kinds {repair 0 eco 0 other 0}
set hold_masters {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    incr cell_count
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name]} {
        set kind repair
    } elseif {[regexp {^hold_eco_\d+$} $name]} {
        set kind eco
    } elseif {[string match HB* [$master getName]]} {
        set kind other
    } else {
        continue
    }
    dict incr kinds $kind
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
}
set hold_count [expr {[dict get $kinds repair] + [dict get $kinds eco] + [dict get $kinds other]}]

# VERDICT
# Delay cells that neither the repair nor the ECO named would mean that their naming has
# changed, and the share could not be trusted.
if {$cell_count == 0} { lappend faults "no standard cells in $design" }
if {[dict get $kinds other] > 0 && [dict get $kinds repair] + [dict get $kinds eco] == 0} {
    lappend faults "[dict get $kinds other] delay cells but no cell named holdN or hold_eco_N; the naming is not the one this check reads"
}
puts "hold-buffers $block: $design"
puts "hold-buffers $block: $hold_count hold buffers ([dict get $kinds repair] from hold repair, [dict get $kinds eco] from the hold ECO, [dict get $kinds other] other delay cells), [format %.2f $hold_area] um2 of [format %.2f $total_area] um2 in $cell_count cells"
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
