set timing_corners {slow fast}
source flow/common/settings.tcl

# DESIGN
read_db $build_dir/5_route.odb
set clock_tree_built 1
source flow/common/modes.tcl

# The functional mode is reported as signed off, with its scan enable held.
set_mode func
set_case_analysis 0 [get_ports $scan_enable_port]

# PARASITICS
file mkdir $build_dir/final
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final/$block.spef
read_spef $build_dir/final/$block.spef

# The reference register of the port delays is chosen again on the extracted wires.
source flow/common/modes.tcl
set_mode func
set_case_analysis 0 [get_ports $scan_enable_port]

# REPORTS
set report $build_dir/final/timing.rpt
set summary [list "block $block routed, propagated clocks, extracted wires"]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    lappend summary [format "%-10s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
lappend summary "antenna violations [check_antennas]"
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# RESULTS
write_db $build_dir/final/$block.odb
write_def $build_dir/final/$block.def
write_verilog $build_dir/final/$block.v
