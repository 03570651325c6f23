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

# SPARE CELLS
source flow/common/spares.tcl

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

# PORT DELAY CELLS
# A block may list input ports whose whole fanout needs a delay cell behind the port buffer
# (port_delay_cells in its setup, pairs of port and cell). The cell is kept from repair too.
if {[info exists port_delay_cells]} {
    foreach {port cell} $port_delay_cells {
        set port_net [get_nets -of_objects [get_ports $port]]
        set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
        set buffered_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
        set delay_cell [insert_buffer -buffer_cell $cell -net $buffered_net -buffer_name ${port}_delay]
        set_dont_touch $delay_cell
    }
}

# REPAIR AND LEGALIZATION
source flow/$block/eco.tcl

# RESULTS
global_connect
check_placement
write_db $build_dir/2_place.odb
