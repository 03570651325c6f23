# A damaged tile: one lane pin moved to the wrong edge, and one flop taken out of its chain
# by tying its scan input to the scan input port of chain 0.
place_pin -pin_name {east_a[0]} -layer M5 -location {20.0 80.46} -force_to_die_boundary

set damaged_block [ord::get_db_block]
set chain_input [[$damaged_block findBTerm {west_scan_in[0]}] getNet]
# The flow keeps the nets at the ports from repair, so the damage lifts that first.
$chain_input setDoNotTouch 0
foreach inst [$damaged_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] eq $chain_input} continue
    $scan_in disconnect
    $scan_in connect $chain_input
    break
}
