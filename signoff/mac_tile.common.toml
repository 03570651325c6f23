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

[[inserted]]
hold = { west_scan_enable = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["east_clock_enable[3]"]
reason = "a tile passes on only the enables of the tiles east of it, so the last bit leaves tied low"
