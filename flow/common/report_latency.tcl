# CLOCK LATENCY
# The parent balances its clock tree against the latency from each clock pin to the block's
# registers, reported here at the slow and fast corners on the extracted wires.
set timing_corners {slow fast}
source flow/common/settings.tcl

read_db $build_dir/final/$block.odb
set clock_tree_built 1
read_spef $build_dir/final/$block.spef
read_sdc constraints/$block.func.sdc

file mkdir $build_dir/views
set report $build_dir/views/$block.clock_latency.rpt
file delete $report
foreach corner $timing_corners {
    set channel [open $report a]
    puts $channel "Corner $corner, latency in ps with 5% OCV"
    close $channel
    report_clock_latency -include_internal_latency -scene $corner -digits 1 >> $report
}
if {![file exists $report]} {
    error "clock latency report $report was not written"
}
