# MODES
# Repair and reports see both modes: the functional constraints time the kit's corners as
# they stand, and the shift constraints get a scene of their own at each of the same corners.
# In the functional mode the scan enable is left free, so that the shift paths behind the
# clock gates, which the shift mode cannot time, are repaired at the functional clock.
read_sdc -mode func constraints/$block.func.sdc
unset_case_analysis [get_ports $scan_enable_port]
read_sdc -mode shift constraints/$block.shift.sdc
foreach corner $timing_corners {
    if {"shift_$corner" ni [lmap scene [sta::scenes] { $scene name }]} {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
    }
}
