# VIEWS
# A stage names its corners in timing_corners before this file: the slow one alone by default,
# slow and fast where hold is repaired, or one at a time for a block's timing views. Macros
# with a single view serve every corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {![info exists timing_corners]} { set timing_corners slow }
set corner_libs {}
foreach {corner kit macros} {slow SLOW_LIBS MACRO_LIBS fast FAST_LIBS MACRO_FAST_LIBS typical TYPICAL_LIBS MACRO_TYPICAL_LIBS} {
    set libs {}
    foreach name [list $kit $macros] {
        if {[info exists ::env($name)]} { lappend libs {*}$::env($name) }
    }
    dict set corner_libs $corner $libs
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [dict get $corner_libs $timing_corners] { read_liberty $lib }
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# The x1p and xp sizes crowd the pins, and flops with a true output have no scan twin. The
# kit's delay cells are xp sizes too. Hold repair frees them while it runs, since each gives
# the delay of several buffers, but nothing else may take them: slew and setup repair once used
# them as buffers on SRAM read paths, 50 to 106 ps each at the slow corner.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DHL* DLL*}

proc repair_hold {margin} {
    unset_dont_use {HB*_ASAP7_75t_*}
    repair_timing -hold -hold_margin $margin
    set_dont_use {HB*_ASAP7_75t_*}
}
