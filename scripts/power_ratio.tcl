# KIT AND MACROS
# The typical corner alone. The tile is read as its final netlist, not as its timing view,
# so that its cells take their own activity and parasitics.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] { read_lef $lef }
foreach lib [concat $::env(TYPICAL_LIBS) $::env(SRAM_LIB)] { read_liberty $lib }

# DESIGN
set design_dir $::env(POWER_DESIGN)
read_verilog $design_dir/mac_tile.v
read_verilog $design_dir/mac_engine.v
link_design -hier mac_engine
read_sdc constraints/mac_engine.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The top's extraction, then the tile's under each of its sixteen instances. Linking gives
# every tile instance but the first a module of its own name (mac_tile_u_tile_R_C).
read_spef $design_dir/mac_engine.spef
set tiles {}
foreach cell [get_cells u_tile_*] {
    if {[get_property $cell is_hierarchical] && [string match mac_tile* [get_property $cell ref_name]]} {
        lappend tiles [get_property $cell full_name]
    }
}
if {[llength $tiles] != 16} { error "[llength $tiles] tile instances in the netlist, not 16" }
foreach tile $tiles {
    read_spef -path $tile $design_dir/mac_tile.spef
}

# ACTIVITY
# One window of the dump, in its own time steps of 1 ps. CHECK_EDIT may name a change to the
# activity, so that the check can be seen to fail on a bad input.
set report_dir $::env(POWER_REPORT_DIR)
file mkdir $report_dir
set vcd [open $::env(POWER_VCD)]
set header [read $vcd 4096]
close $vcd
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $header]} { error "$::env(POWER_VCD) is not dumped in steps of 1 ps" }
set channel [open $report_dir/window.txt w]
puts $channel "window $::env(POWER_FROM_PS) $::env(POWER_TO_PS) ps of $::env(POWER_VCD)"
close $channel
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_FROM_PS) -end_time $::env(POWER_TO_PS) \
    $::env(POWER_VCD)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# REPORTS
report_activity_annotation > $report_dir/activity.txt
report_parasitic_annotation > $report_dir/parasitics.txt
report_power -format json -digits 4 > $report_dir/power.json

# TILES
# The power of each tile copy, as the sum of its cells, in watts.
set channel [open $report_dir/tiles.txt w]
foreach tile [lsort $tiles] {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell [get_cells $tile/*] {
        set sums [lmap sum $sums value [sta::instance_power $cell [sta::cmd_corner]] { expr {$sum + $value} }]
    }
    puts $channel "tile $tile [join [lmap sum $sums { format %.6e $sum }]]"
}
close $channel
report_power
