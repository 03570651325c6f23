# STAGE
# Placement is timed at the slow corner with ideal clocks, the tree at both corners with the
# clocks propagated and the port budgets counted from the tree's mean arrival.
set stage $::env(TIMING_STAGE)
if {$stage eq "cts"} { set timing_corners {slow fast} }
source flow/common/settings.tcl

# DESIGN
set databases {place 2_place.odb cts 4_cts.odb}
set reports {place 3_timing.rpt cts 4_cts_timing.rpt}
read_db $build_dir/[dict get $databases $stage]
if {$stage eq "cts"} { set clock_tree_built 1 }
read_sdc constraints/$block.func.sdc
set_routing_layers {*}$routing_layers
estimate_parasitics -placement

# REPORTS
set report $build_dir/[dict get $reports $stage]
set clocks [expr {$stage eq "cts" ? "propagated clocks" : "ideal clocks"}]
set corners [expr {$stage eq "cts" ? "slow and fast corners" : "slow corner"}]
set summary [list \
    "block $block after $stage, $corners, functional mode, $clocks, wires estimated from the placement" \
    "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps" \
    "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps" \
    "cells [llength [get_cells *]], core utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]%"]
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

check_setup -verbose >> $report
if {$stage eq "cts"} {
    report_clock_skew >> $report
    report_clock_skew -hold >> $report
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
