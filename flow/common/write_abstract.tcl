# BLOCK VIEWS
# The parent reads the routed block as a macro: an abstract of its layout and a timing model
# of each corner, from the extracted wires. Each model is written in a session of its own
# corner, from constraints without drivers, since the parent's cells drive the block's pins.
set corner $::env(VIEW_CORNER)
set timing_corners $corner
source flow/common/settings.tcl

read_db $build_dir/final/$block.odb
set block_views 1
set clock_tree_built 1
read_sdc constraints/$block.func.sdc
read_spef $build_dir/final/$block.spef
file mkdir $build_dir/views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
write_timing_model -cell_name $block $build_dir/views/${block}_$corner.lib
