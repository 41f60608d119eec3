include = "signoff/demod.limits.toml"
design = "design.json"

[files]
synth = "build/synth/demod.v"
def = "build/flow/results/asap7/demod/base/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# project models with the LEF's pins and a plain write
[[macro]]
name = "fakeregfile_64x64"
model = ["simlib/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["simlib/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["simlib/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds test_mode and scan_en at 0"
