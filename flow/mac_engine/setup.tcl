# FLOORPLAN
# The tiles stand in a 4 x 4 grid of 90.72 um pitch, so the channels are 10.26 um: the
# smallest pitch above 10 um channels that keeps each tile's rows, sites and M4 and M5
# tracks in step with the top's. The strips around the array are sized to whole multiples
# of the same step (0.432 um across, 2.16 um up).
set tile_pitch 90.72
set array_origin {30.24 54.00}
set die_size {412.992 427.68}
set row_site asap7sc7p5t

# MACROS
set tile_master mac_tile
set sram_master fakeram7_64x256
set sram_channel_shared 30.0
set sram_channel_single 15.0
set macro_halo 1.08

# PINS
set port_buffer_cell BUFx4_ASAP7_75t_R
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_pitch 0.192

# POWER GRID
set grid_pin_layer M9

# ROUTING
set signal_layers M2-M7
set top_routing_layer M7

# TAPS AND FILL
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# PLACEMENT
set place_density 0.60

# SCAN
set scan_enable_port scan_en
set scan_in_pattern {scan_in\[(\d+)\]}
set scan_out_pattern {scan_out\[(\d+)\]}
set scan_chains {clk {16 17 18 19} pclk {20}}
set scan_chain_layout loops
set scan_synchronizer_pattern {first_stage}
