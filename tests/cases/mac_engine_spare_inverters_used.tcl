# Every spare inverter drives an output port of its own, as an ECO that used them all would
# leave them.
set damaged_block [ord::get_db_block]
set inverters 0
foreach inst [$damaged_block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_inv_\d+$} $name]} continue
    $inst setDoNotTouch 0
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} { $output disconnect }
    set net [odb::dbNet_create $damaged_block ${name}_used]
    $output connect $net
    [odb::dbBTerm_create $net ${name}_used] setIoType OUTPUT
    incr inverters
}
if {!$inverters} { error "no spare inverters" }
puts "$inverters spare inverters drive ports"
