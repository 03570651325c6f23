include = "signoff/mac_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mac_engine/synth/mac_engine.v"
def = "build/mac_engine/final/mac_engine.def"
gds = "build/mac_engine/final/mac_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
