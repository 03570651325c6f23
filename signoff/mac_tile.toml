include = "signoff/mac_tile.limits.toml"
design = "designs/mac_tile.json"

[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/final/mac_tile.def"
gds = "build/mac_tile/final/mac_tile.gds"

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
