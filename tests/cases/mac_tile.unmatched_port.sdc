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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the tile's registers. The internal times that
# they leave (clock to output 220 ps, input to capture 620 ps, enable to the root gate 440 ps,
# enable feedthrough 80 ps) come from the hop between neighbouring tiles, derived in the
# budgets section of the specification.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERAND, CONTROL AND DRAIN LANES
set lane_inputs [get_ports {west_a[*] west_control[*] west_drain[*] north_b[*] north_drain[*]}]
set lane_outputs [get_ports {east_a[*] east_control[*] east_drain[*] south_b[*] south_drain[*]}]
set_input_delay {*}$outside -max [expr {$period - 650}] $lane_inputs
set_input_delay {*}$outside -min -40 $lane_inputs
set_output_delay {*}$outside -max [expr {$period - 250}] $lane_outputs
set_output_delay {*}$outside -min -10 $lane_outputs

# SCAN CHAINS
set_input_delay {*}$outside -max [expr {$period - 650}] [get_ports {west_scan_in[*]}]
set_input_delay {*}$outside -min -40 [get_ports {west_scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period - 250}] [get_ports {east_scanout[*]}]
set_output_delay {*}$outside -min -10 [get_ports {east_scanout[*]}]

# CLOCK AND SCAN ENABLES
set enable_inputs [get_ports {west_clock_enable[*] west_scan_enable}]
set enable_outputs [get_ports {east_clock_enable[*] east_scan_enable}]
set_input_delay {*}$outside -max [expr {$period - 470}] $enable_inputs
set_input_delay {*}$outside -min 0 $enable_inputs
set_output_delay {*}$outside -max 360 $enable_outputs
set_output_delay {*}$outside -min 10 $enable_outputs
