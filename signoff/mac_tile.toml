include = "signoff/mac_tile.limits.toml"
design = "designs/mac_tile.json"

[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/final/mac_tile.def"
gds = "build/mac_tile/final/mac_tile.gds"

# POWER
# Sign-off power and IR drop take the sustained full-load window of the workload, which the
# bench prints, not the whole run with its start-up and idle stretches.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile.shift.sdc"]

[[inserted]]
hold = { west_scan_enable = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["east_clock_enable[3]"]
reason = "a tile passes on only the enables of the tiles east of it, so the last bit leaves tied low"

# PORT BUDGETS
# The tile's own budgets, derived from the hop between neighbouring tiles in the specification's
# section on port budgets. The feedthrough bits count from the clock pin, bit 0 from the mean
# arrival at the registers it gates.
[[timing.port]]
name = "west_clock_enable[0]"
modes = ["func"]
input_ns = [0.0, 0.53]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_clock_enable*"
modes = ["func"]
input_ns = [0.0, 0.53]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_clock_enable*"
modes = ["func"]
output_ns = [0.01, 0.36]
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
name = "west_*"
modes = ["func"]
input_ns = [-0.015, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [-0.015, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [-0.02, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "south_*"
modes = ["func"]
output_ns = [-0.02, 0.75]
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
input_ns = [0.0, 9.53]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "west_clock_enable*"
modes = ["shift"]
input_ns = [0.0, 9.53]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_clock_enable*"
modes = ["shift"]
output_ns = [0.01, 0.36]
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
name = "west_*"
modes = ["shift"]
input_ns = [-0.015, 9.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "north_*"
modes = ["shift"]
input_ns = [-0.015, 9.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [-0.02, 9.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "south_*"
modes = ["shift"]
output_ns = [-0.02, 9.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
