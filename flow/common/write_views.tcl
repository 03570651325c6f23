source flow/common/settings.tcl

# PLACED VIEWS
# The DEF goes to the early sign-off checks, the netlist without taps to the RTL check.
read_db $build_dir/2_place.odb
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v
