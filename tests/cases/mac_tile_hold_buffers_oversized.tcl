# Every hold buffer of the tile swapped for the kit's largest buffer, as a hold repair that pads
# with large cells would leave it.
set large_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { $inst swapMaster $large_buffer }
}
