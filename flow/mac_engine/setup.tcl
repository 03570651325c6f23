# FLOORPLAN
# The tiles stand in a 4 x 4 grid with channels of at most 10 um. Each pitch is the largest
# at or under 90.46 um (the tile's 80.46 um and 10 um) that keeps the tiles' rows, sites and
# M4 and M5 tracks in step with the top's: 209 steps of 0.432 um across, which leaves 9.828 um
# channels, and 41 steps of 2.16 um up, which leaves 8.10 um. The die and the west and south
# strips are whole steps too.
set tile_pitch {90.288 88.56}
set array_origin {30.24 54.00}
set die_size {411.696 421.2}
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

# REGISTERS BESIDE THEIR LOADS
# The eight inject_bit registers of the result output drive a 256-way decoder beside the result
# pins at the east edge, but global placement left them between their source, the register
# file at the south, and that decoder, up to 280 um west of it. Their paths crossed the die
# through eight buffers and ended at +8 ps at SS. Before repair they are moved to the mean
# place of the registers that they reach. Their own input is a static setting with a whole
# cycle to arrive.
set registers_beside_loads {u_result_output.inject_bit*}

# POWER GRID
set grid_pin_layer M9

# ROUTING
set signal_layers M2-M7
# The clock trunks (clock nets that reach no register or macro clock pin) from the tree on; see
# the clock stage. Placement routes with the signal range alone.
set clock_trunk_layers M6-M7
set top_routing_layer M7

# TAPS AND FILL
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# HOLD REPAIR
# Hold is repaired once, on the extracted wires. The estimates after the tree and at global
# route put the top's registers 35 ps later against the tiles' fixed clock-to-output than the
# extraction does, so repair there bought buffers that the routed design did not need.
set hold_margin_cts none
set hold_margin_global_route none
set hold_margin_extracted 5

# Flat timing counts the port budgets from the mean arrival over every register, the tiles'
# included, which lies elsewhere than the top's own: there res_data missed hold by 7.3 ps at the
# fast corner where the top alone met it by 3.5 ps, and res_ready's result registers by 2.4 ps
# at the slow corner. The last hold ECO holds port paths 15 ps clear.
set hold_eco_port_margin 15
# Output ports are held 5 ps clear of hold without the common-path credit with the reference
# register, which moves with the register that lies nearest the mean (hold_eco.tcl). With the
# credit of the route stage's reference, res_data met hold there by 23.6 ps and missed it in
# flat timing by 3.1 ps.
set hold_eco_output_margin 5
# Flat timing reads the constraints again on the extracted wires and counts the port delays from
# the register nearest the mean over every register. At SS that mean lies after the top's own
# registers (by 3.2 ps in the release run of ce7de9b), so an input path loses that much setup in
# flat timing against the top alone, more where hold repair has put delay cells on it. The last
# ECO holds port paths 15 ps clear of setup too, taking out delay cells that hold does not need.
set setup_eco_port_margin 15

# PLACEMENT
set place_density 0.60

# SCAN
set scan_enable_port scan_en
set scan_in_pattern {scan_in\[(\d+)\]}
set scan_out_pattern {scan_out\[(\d+)\]}
set scan_chains {clk {16 17 18 19} pclk {20}}
set scan_chain_layout loops
set scan_synchronizer_pattern {first_stage}

# SPARE CELLS
set spare_distance_bound {control 32.0 feeders 45.0}
set spare_units {u_register_file u_apb_bridge u_stream_scheduler u_check_scheduler u_comparator u_result_output
                 u_operand_input u_west_skew_line u_north_skew_line u_control_line u_north_valid_line
                 u_train_injection}
# At 30 um the grid's points fall in the middle of the west and north strips and of both
# halves of the south strip.
set spare_pitch {30.0 30.0}
# Repair's buffers on the control units' nets reach squares beside the units' own: on a layout
# of release 1.3 without this setting, a stream scheduler buffer in the west strip stood
# 32.05 um from the nearest spare flop. So the free squares beside the units' squares take
# groups too.
set spare_neighbour_squares 1
# Each stage's legalization may move a spare flop from its group; a flop more than this many um
# from its group's tie goes back beside it after the place stage, the tree and the repair before
# detailed routing. The tree's legalization once moved group 3's flop 10.7 um, and an APB output
# buffer at the south edge was then 34.2 um from the nearest spare flop.
set spare_flop_reach 4.0
set spare_group {inv 3 buf 1 nand2 2 nor2 2 aoi21 1 oai21 1 ao22 1 flop 1}
set spare_clock_port clk
# The kit ties of the REVISION register's bits, by instance name
set revision_ties {*revision*}
