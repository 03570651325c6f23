# CLOCK
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift is off in functional mode, which also holds the root gate's test enable low.
set_case_analysis 0 [get_ports west_scan_enable]

# DRIVERS AND LOADS
# The tile's timing views are written without a driver on its pins, which the array supplies.
if {![info exists block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the tile's registers. The internal times that
# they leave (clock to output 220 ps, input to capture 620 ps, enable to the root gate 440 ps,
# enable feedthrough 80 ps) come from the hop between neighbouring tiles, derived in the
# specification's section Port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERAND, CONTROL AND DRAIN LANES
set lane_inputs [get_ports {west_a[*] west_control[*] west_drain[*] north_b[*] north_drain[*]}]
set lane_outputs [get_ports {east_a[*] east_control[*] east_drain[*] south_b[*] south_drain[*]}]
set_input_delay {*}$outside -max [expr {$period - 650}] $lane_inputs
set_input_delay {*}$outside -min -15 $lane_inputs
set_output_delay {*}$outside -max [expr {$period - 250}] $lane_outputs
set_output_delay {*}$outside -min -20 $lane_outputs

# SCAN CHAINS
set_input_delay {*}$outside -max [expr {$period - 650}] [get_ports {west_scan_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {west_scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period - 250}] [get_ports {east_scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {east_scan_out[*]}]

# CLOCK ENABLES
# Bit 0 gates the tile's root clock. Bits 3 to 1 pass straight through to bits 2 to 0 on the
# east edge. That path runs from port to port, so both of its ends count from the clock edge
# itself, and no register's derates are charged to the 80 ps of the feedthrough.
set_input_delay {*}$outside -max [expr {$period - 470}] [get_ports {west_clock_enable[0]}]
set_input_delay {*}$outside -min 0 [get_ports {west_clock_enable[0]}]
set passing_enables [get_ports {west_clock_enable[1] west_clock_enable[2] west_clock_enable[3]}]
set_input_delay -clock clk -max [expr {$period - 470}] $passing_enables
set_input_delay -clock clk -min 0 $passing_enables
set_output_delay -clock clk -max 360 [get_ports {east_clock_enable[*]}]
set_output_delay -clock clk -min 10 [get_ports {east_clock_enable[*]}]

# SCAN ENABLE
# The scan enable changes only between shift and capture, at the test clock, so its
# feedthrough may take 300 ps and its tree the clock enables' 440 ps.
set_input_delay {*}$outside -max [expr {$period - 470}] [get_ports west_scan_enable]
set_input_delay {*}$outside -min 0 [get_ports west_scan_enable]
set_output_delay {*}$outside -max 140 [get_ports east_scan_enable]
set_output_delay {*}$outside -min 10 [get_ports east_scan_enable]
