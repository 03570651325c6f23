# HAND-OFF CONSTRAINTS
# The port budgets of the constraints count from a register clock pin chosen on the routed
# tree by a procedure of the sign-off kit. Written out from the routed block, the reference
# pins stand in the file, so it reads without that procedure.
set view_mode $::env(VIEW_MODE)
source flow/common/settings.tcl

read_db $build_dir/final/$block.odb
set clock_tree_built 1
read_spef $build_dir/final/$block.spef
read_sdc constraints/$block.$view_mode.sdc

file mkdir $build_dir/views
set written $build_dir/views/$block.$view_mode.sdc
file delete $written
write_sdc -no_timestamp $written
if {![file exists $written]} {
    error "constraints $written were not written"
}
