# Delay cells named as the hold ECO names them, worth 3% of the tile's cell area, as an ECO that
# pads many endpoints would leave them. A check that counts only the repair's own cells passes it.
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set total 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set cell_area [expr {double([$delay_cell getWidth]) * [$delay_cell getHeight] / ($dbu * $dbu)}]
set added 0.0
set index 0
while {$added < 0.03 * $total} {
    odb::dbInst_create $db_block $delay_cell hold_eco_[expr {100000 + $index}]
    set added [expr {$added + $cell_area}]
    incr index
}
puts "bad case: $index delay cells named hold_eco_N, [format %.2f $added] um2"
