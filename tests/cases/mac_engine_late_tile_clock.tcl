# The leaf buffer in front of one tile's clock pin is taken as five times slower, so that the
# tile's registers are clocked about 150 ps after the others.
set late_net [get_nets -of_objects [get_pins u_tile_2_1/clk]]
set late_driver [get_cells -of_objects [get_pins -of_objects $late_net -filter "direction == output"]]
set_timing_derate -late -cell_delay 5.0 $late_driver
