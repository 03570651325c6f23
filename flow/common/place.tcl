source flow/common/settings.tcl

# DESIGN
read_db $build_dir/1_floorplan.odb
read_sdc constraints/$block.func.sdc
set_routing_layers -signal $signal_layers

# The scan enable is left free while placing, so that it gets a buffer tree and the shift
# paths are repaired like the functional ones.
unset_case_analysis [get_ports $scan_enable_port]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# PORT BUFFERS
# Every port meets a buffer of its own, so that the parent's wire and driver see one known
# load, and the block's logic one known driver. The cell is named, since the smallest usable
# buffer would be one of the delay cells freed for hold repair.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Later repair may resize these buffers but must not remove them, which it did once to res_ready
# at the top, so the nets between the ports and their buffers are kept as they are.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# REPAIR AND LEGALIZATION
source flow/$block/eco.tcl

# RESULTS
global_connect
check_placement
write_db $build_dir/2_place.odb
