# FLOORPLAN
# The first synthesis gave 23,803 cells in 3,542.6 um2. At 58% utilization that asks for a
# core of 6,108 um2, a square of 78.15 um, taken up to 290 rows of 0.27 um (1,450 sites).
set core_side 78.30
set core_margin 1.08
set target_utilization 0.58
set row_site asap7sc7p5t

# PINS
set port_buffer_cell BUFx4_ASAP7_75t_R
set horizontal_pin_layer M4
set vertical_pin_layer M5

# POWER GRID
set grid_pin_layer M5
set grid_strap_pitch 5.4

# ROUTING
set signal_layers M2-M5
set top_routing_layer M5

# TAPS AND FILL
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# PLACEMENT
set place_density 0.66

# SCAN
set scan_enable_port west_scan_enable
set scan_in_pattern {west_scan_in\[(\d+)\]}
set scan_out_pattern {east_scan_out\[(\d+)\]}
set scan_chains {clk {0 1 2 3}}
set scan_chain_layout rows
set scan_synchronizer_pattern {}

# SPARE CELLS
set spare_distance_bound 18.0
# One group to each PE, on a 6 x 6 grid over the core whose points fall into the PEs
set spare_units {{g_row\[*\].g_column\[*\].pe}}
set spare_pitch {13.05 13.05}
set spare_group {inv 3 buf 1 nand2 2 nor2 2 aoi21 1 oai21 1 ao22 1 flop 1}
# The port feeds only the root clock gate, and the PE control registers take its output.
set spare_clock_port clk
set spare_clock_gate root_gate.integrated_gate
