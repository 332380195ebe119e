include = "signoff/orrisroot_tbm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/orrisroot_tbm/1_synth.v"
def = "build/orrisroot_tbm/6_final.def"
gds = "build/orrisroot_tbm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[fault]]
patch = "tests/faults/stall_lane.patch"
fails = "bench"
