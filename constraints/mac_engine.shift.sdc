# GRADE
# The core clock's period in ps, set by the environment: 1000 for the 1.0 GHz grade and 909 for the
# 1.1 GHz grade. One layout serves both grades; the flow closes it at the faster one, and each
# sign-off configuration names its grade. Without the setting the constraints stop.
if {![info exists ::env(CORE_PERIOD)]} { error "CORE_PERIOD is not set: give the grade's core period in ps" }
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# VARIATION
# The SRAM has a typical view alone, so its delays take 10% each way and its setup and hold
# checks 10% more.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# MODE
# Scan shift in test mode: the flops take their scan inputs, the clock gates pass every edge,
# and the reset pins reach the logic directly, driven by the tester like any other input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts, or the chains would lose their data.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# DRIVERS AND LOADS
# The block's timing views are written without a driver on its pins, which the NPU supplies.
if {![info exists block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports fault]

# PORT BUDGETS
# Every port has the shift budget, counted from the mean clock arrival of its own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# CORE PORTS
set core_inputs [get_ports {opa_valid opa_data[*] opb_valid opb_data[*] res_ready}]
set core_outputs [get_ports {opa_ready opb_ready op_replay res_valid res_data[*] res_first res_last fault}]
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# APB PORTS
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[20]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[20]}]
set_input_delay {*}$bus -max 3000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 3000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# CLOCK CROSSINGS
# The flops' data pins keep their checks in shift, so the crossings of functional mode stand
# here too: each path is bounded to one core period of functional mode, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
