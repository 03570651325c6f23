set timing_corners {slow fast}
source flow/common/settings.tcl

# DESIGN
read_db $build_dir/2_place.odb
source flow/common/modes.tcl
set_routing_layers {*}$routing_layers
estimate_parasitics -placement

# CLOCK TREE
source flow/$block/clock.tcl

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean arrival at the registers, which only the built tree
# gives, so the constraints are read again.
set clock_tree_built 1
source flow/common/modes.tcl
estimate_parasitics -placement

# REPAIR
# A block may set its own hold margins in its setup (hold_margin_cts, hold_margin_global_route,
# hold_margin_extracted); repair at each stage aims that far above zero, and "none" leaves a
# stage without hold repair.
repair_timing -setup -setup_margin 20
if {![info exists hold_margin_cts]} { set hold_margin_cts 10 }
if {$hold_margin_cts ne "none"} {
    repair_hold $hold_margin_cts
}
detailed_placement

# SPARE FLOPS
# A block that sets spare_flop_reach has each spare flop that the legalization above put more
# than that many um from its group's tie moved back beside it, as the place stage does.
if {[info exists spare_flop_reach]} {
    source flow/common/spare_flops.tcl
    hold_spare_flops $spare_flop_reach
}
global_connect

# RESULTS
check_placement
write_db $build_dir/4_cts.odb
