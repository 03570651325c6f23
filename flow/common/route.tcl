set timing_corners {slow fast}
source flow/common/settings.tcl

# DESIGN
read_db $build_dir/4_cts.odb
set clock_tree_built 1
source flow/common/modes.tcl
set_routing_layers {*}$routing_layers

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $build_dir/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15
if {![info exists hold_margin_global_route]} { set hold_margin_global_route 20 }
if {$hold_margin_global_route ne "none"} {
    repair_hold $hold_margin_global_route
}
detailed_placement
if {[info exists spare_flop_reach]} {
    source flow/common/spare_flops.tcl
    hold_spare_flops $spare_flop_reach
}
global_route

# DETAILED ROUTE
detailed_route -output_drc $build_dir/5_route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Ports and hold move by a few picoseconds between the global routes and the extracted
# wires, so one more round of repair runs on the extraction, with the routes kept where the
# netlist stays.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef

# The port delays count from a reference register that stands at the mean clock arrival. It was
# chosen on wires without parasitics, so the constraints are read again on the extracted ones.
source flow/common/modes.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 5
if {![info exists hold_margin_extracted]} { set hold_margin_extracted 5 }
repair_hold $hold_margin_extracted

# A delay cell on a long wire can break the slew limit at the slow corner, which hold repair
# does not check. Those nets are buffered, setup is repaired behind the slew buffers, which once
# cost a south capture path 13 ps, and hold is repaired once more.
repair_design
repair_timing -setup -setup_margin 5
repair_hold $hold_margin_extracted
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/5_route_drc.rpt

# LAST HOLD MISSES
source flow/common/hold_eco.tcl

# FILL
filler_placement $fill_cells
global_connect

# RESULTS
check_placement
write_db $build_dir/5_route.odb
