include = ["signoff/mac_tile.limits.toml", "signoff/mac_tile.common.toml"]
design = "designs/mac_tile.json"

# MODES
# Both modes take the core period of the grade.
[[mode]]
name = "func"
sdc = ["constraints/mac_tile.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# PORT BUDGETS
# The tile's own budgets at this grade's period, from the internal times that the specification's
# section Port budgets derives from the hop between neighbouring tiles and the enable chain. The
# feedthrough bits count from the clock pin, bit 0 from the mean arrival at the registers it gates.
[[timing.port]]
name = "west_clock_enable[0]"
modes = ["func"]
input_ns = [0.0, 0.6]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_clock_enable*"
modes = ["func"]
input_ns = [0.0, 0.6]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_clock_enable*"
modes = ["func"]
output_ns = [0.01, 0.3]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_scan_enable"
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_scan_enable"
modes = ["func"]
output_ns = [0.01, 0.14]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_scan_in*"
modes = ["func"]
input_ns = [-0.015, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [-0.035, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [-0.035, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_scan_out*"
modes = ["func"]
output_ns = [-0.02, 0.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "south_*"
modes = ["func"]
output_ns = [0.0, 0.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_clock_enable[0]"
modes = ["shift"]
input_ns = [0.0, 9.6]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_clock_enable*"
modes = ["shift"]
input_ns = [0.0, 9.6]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_clock_enable*"
modes = ["shift"]
output_ns = [0.01, 0.3]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_scan_enable"
modes = ["shift"]
input_ns = [0.0, 9.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_scan_enable"
modes = ["shift"]
output_ns = [0.01, 0.14]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_scan_in*"
modes = ["shift"]
input_ns = [-0.015, 9.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [-0.035, 9.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [-0.035, 9.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_scan_out*"
modes = ["shift"]
output_ns = [-0.02, 9.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 9.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "south_*"
modes = ["shift"]
output_ns = [0.0, 9.755]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
