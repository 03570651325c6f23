# GRADE
# The core clock's period in ps, set by the environment: 1000 for the 1.0 GHz grade and 909 for the
# 1.1 GHz grade. One layout serves both grades; the flow closes it at the faster one, and each
# sign-off configuration names its grade. Without the setting the constraints stop.
if {![info exists ::env(CORE_PERIOD)]} { error "CORE_PERIOD is not set: give the grade's core period in ps" }
set core_period $::env(CORE_PERIOD)

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 200 [get_clocks pclk]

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
# Functional mode: scan shift is off and test mode is off, so the reset synchronizers drive
# the resets and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# The block's timing views are written without a driver on its pins, which the NPU supplies.
if {![info exists block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports fault]

# PORT BUDGETS
# Delays count from the mean clock arrival at each clock's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# OPERAND STREAMS
set operand_inputs [get_ports {opa_valid opa_data[*] opb_valid opb_data[*]}]
set operand_outputs [get_ports {opa_ready opb_ready op_replay}]
set_input_delay {*}$core -max 450 $operand_inputs
set_input_delay {*}$core -min 0 $operand_inputs
set_output_delay {*}$core -max 450 $operand_outputs
set_output_delay {*}$core -min 0 $operand_outputs

# RESULT STREAM
set result_outputs [get_ports {res_valid res_data[*] res_first res_last}]
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# FAULT
set_output_delay {*}$core -max 550 [get_ports fault]
set_output_delay {*}$core -min 0 [get_ports fault]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 4000 $apb_inputs
set_input_delay {*}$bus -min 0 $apb_inputs
set_output_delay {*}$bus -max 4000 $apb_outputs
set_output_delay {*}$bus -min 0 $apb_outputs

# SCAN CHAINS
# The chains carry nothing in functional mode. Their outputs get the result stream's budget, and
# the clk chains' inputs leave 100 ps more inside the block, since they run straight into the
# first tile of each row, whose input budget takes most of a cycle.
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$bus -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[20]}]

# RESETS
# rst_n and presetn are asynchronous. rst_n enters the core through a plain two-flop
# synchronizer and clears only the flops that gate the handshake outputs, and presetn clears
# only the pclk synchronizer. Every path from the pins is bounded to one core period, counted
# from the clock's source rather than from the registers, with no hold check: the synchronizers
# take care of the timing.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# presetn pulls apb_pready low at once, but the APB master that samples apb_pready is held in
# reset by the same pin, so no clock edge reads that change.
set_false_path -from [get_ports presetn] -to [get_ports apb_pready]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing ends in a synchronizer or in a word that a
# synchronized handshake qualifies, so each path is bounded to one core period, which keeps
# the bits of a word within one sampling clock, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
