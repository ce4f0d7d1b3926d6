include = "signoff/chest.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/chest.v"
def = "build/flow/final/chest.def"
gds = "build/flow/final/chest.gds"

# own models: the kit ships none usable for the 64x256 and the register file
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
