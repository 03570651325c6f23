# BLOCK VIEWS
# The parent reads the routed block as a macro: an abstract of its layout and a timing model
# of each corner, from the extracted wires. Each model is written in a session of its own
# corner, from constraints without drivers, since the parent's cells drive the block's pins.
# The kit file loops over a variable named corner, so the view's corner has a name of its own.
# Each model names its library after its corner, so that a timer can load all three at once.
set view_corner $::env(VIEW_CORNER)
set timing_corners $view_corner
source flow/common/settings.tcl
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} { set view_dir $::env(VIEW_DIR) }

read_db $build_dir/final/$block.odb
set block_views 1
set clock_tree_built 1
read_sdc constraints/$block.func.sdc
read_spef $build_dir/final/$block.spef
file mkdir $view_dir
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}

# DERATES
# With the constraints' derates kept, the timer folds them into the model's setup and hold
# arcs, which hold the block's own input paths and clock tree, and leaves the clock-to-output
# arcs nominal. A parent's own delay derates then scale those as a whole, so a parent that
# times with the models and sign-off's derates gets the flat netlists' answer. Both levels
# keep them. Models without them are a bad input of the hand-off check.
switch -- $::env(MODEL_DERATES) {
    none { unset_timing_derate }
    kept {}
    default { error "MODEL_DERATES is none or kept, not '$::env(MODEL_DERATES)'" }
}
set model_file $view_dir/${block}_$view_corner.lib
write_timing_model -cell_name $block -library_name ${block}_$view_corner $model_file

# The writer's own tables, without the paths through a cell's output-to-output arcs, are a bad
# input of the hand-off check.
set output_arcs [expr {[info exists ::env(MODEL_OUTPUT_ARCS)] ? $::env(MODEL_OUTPUT_ARCS) : "timed"}]
switch -- $output_arcs {
    timed { source flow/common/model_output_arcs.tcl }
    written {}
    default { error "MODEL_OUTPUT_ARCS is timed or written, not '$output_arcs'" }
}

# A view that was not written stops the flow here, not at the parent.
foreach view [list ${block}_$view_corner.lib {*}[expr {$view_corner eq "slow" ? "$block.lef" : ""}]] {
    if {![file exists $view_dir/$view]} {
        error "block view $view was not written"
    }
}
