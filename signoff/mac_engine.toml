include = ["signoff/mac_engine.limits.toml", "signoff/mac_engine.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mac_engine/synth/mac_engine.v"
def = "build/mac_engine/final/mac_engine.def"
gds = "build/mac_engine/final/mac_engine.gds"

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
