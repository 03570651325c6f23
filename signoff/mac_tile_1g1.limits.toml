# MAC tile, the 1.1 GHz grade: the same hardened 6 x 6 PE partition and outline as the 1.0 GHz
# grade, timed with a 909 ps core clock
kind = "block"
kit = "asap7"
cells = 54000                       # twice the planned 27,000

[limits]
ir_drop_pct = 1.0                   # the tile's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"             # the frozen outline, 80.46 um square
max = 6474
