# Release 1.4: the functional ECO on the layout of release 1.3

include = ["signoff/demod.limits.toml", "signoff/power.toml", "signoff/crossings.toml", "signoff/coverage.toml",
  "signoff/eco_frozen.toml"]
design = "design.json"

[vars]
start = "build/eco/start/build/flow/results/asap7/demod/final/6_final.def"

[files]
synth = "build/synth/demod.v"
def = "build/flow/results/asap7/demod/eco/6_final.def"
gds = "build/flow/results/asap7/demod/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["simlib/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["simlib/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["simlib/fakeram_256x64.sv"]

[[goal]]
figure = "cells_moved"
max = 0
