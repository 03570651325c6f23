# GRADE
# The core clock's period in ps, set by the environment: 1000 for the 1.0 GHz grade and 909 for the
# 1.1 GHz grade. One layout serves both grades; the flow closes it at the faster one, and each
# sign-off configuration names its grade. Without the setting the constraints stop.
if {![info exists ::env(CORE_PERIOD)]} { error "CORE_PERIOD is not set: give the grade's core period in ps" }
set core_period $::env(CORE_PERIOD)

# CLOCK
set period $core_period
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
# Delays count from the mean clock arrival at the tile's registers. They leave the tile the
# internal times below, which come from the hop between neighbouring tiles and the enable chain
# to the farthest root gate at the faster grade, derived in the specification's section Port
# budgets. The same times hold at every period.
set setup_uncertainty 30
set clock_to_output 215
set input_to_capture 575
set enable_to_gate 370
set enable_feedthrough 70
set scan_enable_to_flops 440
set scan_enable_feedthrough 300
set input_budget [expr {$period - $setup_uncertainty - $input_to_capture}]
set output_budget [expr {$period - $setup_uncertainty - $clock_to_output}]
set enable_budget [expr {$period - $setup_uncertainty - $enable_to_gate}]
set scan_enable_budget [expr {$period - $setup_uncertainty - $scan_enable_to_flops}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERAND, CONTROL AND DRAIN LANES
# The hop's hold margin is left to the inputs, whose drain select delays them anyway, so that
# no output needs a delay cell for hold.
set lane_inputs [get_ports {west_a[*] west_control[*] west_drain[*] north_b[*] north_drain[*]}]
set lane_outputs [get_ports {east_a[*] east_control[*] east_drain[*] south_b[*] south_drain[*]}]
set_input_delay {*}$outside -max $input_budget $lane_inputs
set_input_delay {*}$outside -min -35 $lane_inputs
set_output_delay {*}$outside -max $output_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# SCAN CHAINS
# The scan links have no logic on either side, so both ends share the hop's hold margin.
set_input_delay {*}$outside -max $input_budget [get_ports {west_scan_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {west_scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {east_scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {east_scan_out[*]}]

# CLOCK ENABLES
# Bit 0 gates the tile's root clock. Bits 3 to 1 pass straight through to bits 2 to 0 on the
# east edge. That path runs from port to port, so both of its ends count from the clock edge
# itself, and no register's derates are charged to the feedthrough.
set_input_delay {*}$outside -max $enable_budget [get_ports {west_clock_enable[0]}]
set_input_delay {*}$outside -min 0 [get_ports {west_clock_enable[0]}]
set passing_enables [get_ports {west_clock_enable[1] west_clock_enable[2] west_clock_enable[3]}]
set_input_delay -clock clk -max $enable_budget $passing_enables
set_input_delay -clock clk -min 0 $passing_enables
set_output_delay -clock clk -max [expr {$enable_to_gate - $enable_feedthrough}] [get_ports {east_clock_enable[*]}]
set_output_delay -clock clk -min 10 [get_ports {east_clock_enable[*]}]

# SCAN ENABLE
# The scan enable changes only between shift and capture, at the test clock, so its
# feedthrough and its tree get more time than the clock enables.
set_input_delay {*}$outside -max $scan_enable_budget [get_ports west_scan_enable]
set_input_delay {*}$outside -min 0 [get_ports west_scan_enable]
set_output_delay {*}$outside -max [expr {$scan_enable_to_flops - $scan_enable_feedthrough}] [get_ports east_scan_enable]
set_output_delay {*}$outside -min 10 [get_ports east_scan_enable]
