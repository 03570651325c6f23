source flow/common/settings.tcl

# NETLIST
read_verilog $build_dir/synth/$block.v
link_design $block
read_sdc constraints/$block.func.sdc

# FLOORPLAN
source flow/$block/floorplan.tcl

# SCAN FLOPS
source flow/common/scan_swap.tcl

# RESULTS
write_db $build_dir/1_floorplan.odb
