# DESIGN
# CHECK_EDIT may name a change to the design, so that the check can be seen to fail on a bad input.
set block $::env(BLOCK)
set design $::env(CHECK_DESIGN)
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set db_block [ord::get_db_block]
set limit_pct 25.0
set faults {}

# CELLS BY THRESHOLD
# Every kit cell name ends in its threshold: _R, _L or _SL. Fill, decaps and taps are left out.
set flavours {R 0 L 0 SL 0}
set cell_count 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend faults "cell [$inst getName] has a master of no known threshold, [$master getName]"
        continue
    }
    dict incr flavours $flavour
    incr cell_count
}

# VERDICT
if {$cell_count == 0} { lappend faults "no standard cells in $design" }
puts "slvt-share $block: $design"
puts "slvt-share $block: $cell_count cells, RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]"
foreach fault [lrange $faults 0 9] { puts "slvt-share $block: FAULT: $fault" }
if {[llength $faults] > 10} { puts "slvt-share $block: FAULT: [expr {[llength $faults] - 10}] more" }
if {[llength $faults]} {
    puts "slvt-share $block: not measured, limit at most [format %.0f $limit_pct]%: FAIL"
    exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $cell_count}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts "slvt-share $block: [format %.2f $share]% of cells are SLVT, limit at most [format %.0f $limit_pct]%: $verdict"
if {$verdict ne "PASS"} { exit 1 }
