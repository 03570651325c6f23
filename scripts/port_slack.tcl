# DESIGN
# One corner a session (PORT_SLACK_CORNER), as sign-off times it: with both corners loaded in one
# session, and the constraints read before the parasitics, the report read the handshake outputs
# at +2.0 ps where sign-off read +61.9 ps. The functional constraints are read on the extracted
# wires, so that the port delays count from the register nearest the mean arrival of this
# layout at this corner.
set port_slack_corner $::env(PORT_SLACK_CORNER)
if {$port_slack_corner ni {slow fast}} { error "PORT_SLACK_CORNER is '$port_slack_corner', not slow or fast" }
set timing_corners $port_slack_corner
source flow/common/settings.tcl

read_db $build_dir/final/$block.odb
read_spef $build_dir/final/$block.spef
set clock_tree_built 1
read_sdc constraints/$block.func.sdc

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
# Functional mode at this corner, from the extracted wires and the port budgets of the
# constraints. The slack follows the core period, which the first line gives.
file mkdir $build_dir/views
set report $build_dir/views/$block.port_slack.$port_slack_corner.rpt
set lines [list [format "core period %.0f ps, %s corner" [get_property [get_clocks clk] period] $port_slack_corner]]
foreach {name direction patterns} $interfaces {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach scene [list $port_slack_corner] {
        set row [format "%-18s %-3s %-6s" $name $direction $scene]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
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
