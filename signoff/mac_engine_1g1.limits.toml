# MAC engine, the 1.1 GHz grade: the same top level, 16 tiles and three SRAMs in the same outline
# as the 1.0 GHz grade, timed with a 909 ps core clock. The port budgets stay the same in
# picoseconds: the NPU's registers and wires beyond the pins do not get faster with the grade.
kind = "block"
kit = "asap7"
cells = 36000                       # twice the planned 18,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.5          # the 5 mW of one access a cycle, at 1.1 GHz

[timing]
max_delay_ns = 0.909                # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.200, 0.200]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "op*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_tile_cycles"        # FIGURE tile_cycles of the workload run, K = 64
max = 224

[[goal]]
figure = "die_area_um2"             # the frozen outline, 411.696 x 421.2 um
max = 173407
