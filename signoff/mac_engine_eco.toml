include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.common.toml"]
name = "mac_engine_eco"
design = "build/eco/src/design.json"
patience = 4

# The ECO's build folder. The bad patches of tests/cases run with -D eco=FOLDER.
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/mac_engine.v"
def = "$eco/final/mac_engine.def"
gds = "$eco/final/mac_engine.gds"

# FROZEN START
# The released routed top. A metal step changes metal and vias alone: its base layers, the
# clock tree, ports, pins, pin order and outline stay as they were.
[frozen]
start = "build/mac_engine/final/mac_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]

# ECO TARGETS
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MODES
# Both modes take the core period of the grade.
[[mode]]
name = "func"
sdc = ["constraints/mac_engine.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# TILES
# The tiles' power comes from the tile's sign-off run at the same grade.
[[macro]]
name = "mac_tile"
lef = "build/mac_tile/views/mac_tile.lef"
gds = "build/mac_tile/final/mac_tile.gds"
report = "build/signoff/mac_tile/report.json"
lib = { slow = "build/mac_tile/views/mac_tile_slow.lib", typical = "build/mac_tile/views/mac_tile_typical.lib", fast = "build/mac_tile/views/mac_tile_fast.lib" }
