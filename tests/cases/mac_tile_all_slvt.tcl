# Every cell of the tile that has an SLVT twin swapped for it, as a repair that chases slack by
# threshold alone would leave it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
