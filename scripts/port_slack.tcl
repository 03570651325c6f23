# DESIGN
set timing_corners {slow fast}
source flow/common/settings.tcl

read_db $build_dir/final/$block.odb
set clock_tree_built 1
source flow/common/modes.tcl
set_mode func
set_case_analysis 0 [get_ports $scan_enable_port]
read_spef $build_dir/final/$block.spef

# INTERFACES
# Name, direction and ports of each.
set interfaces {
    {operand streams} in  {opa_valid opa_data* opb_valid opb_data*}
    {operand handshake} out {opa_ready opb_ready op_replay}
    {result stream} out {res_valid res_data* res_first res_last}
    {result ready} in {res_ready}
    {fault} out {fault}
    {APB requests} in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}
    {APB responses} out {apb_prdata* apb_pready apb_pslverr}
}

# SLACK
# Functional mode at SS and FF, from the extracted wires and the port budgets of the constraints.
# The slack follows the core period, which the first line gives.
file mkdir $build_dir/views
set report $build_dir/views/$block.port_slack.rpt
set lines [list [format "core period %.0f ps" [get_property [get_clocks clk] period]]]
foreach {name direction patterns} $interfaces {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach scene {slow fast} {
        set row [format "%-18s %-3s %-6s" $name $direction $scene]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths $side $ports -path_delay $delay -scene $scene -group_path_count 1]
            if {![llength $ends]} { error "no $check path for $name in $scene" }
            set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
            lassign $worst slack end
            set pin [get_full_name [get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
            append row [format "  %s %7.1f ps at %-22s" $check $slack $pin]
        }
        lappend lines $row
    }
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
