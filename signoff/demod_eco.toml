# Release 1.4: the functional ECO on the layout of release 1.3

include = ["signoff/demod.limits.toml", "signoff/power.toml", "signoff/crossings.toml", "signoff/coverage.toml",
  "signoff/eco_frozen.toml"]
# Release 1.4's RTL, bench and test cases from their rebuild (make eco-new), which today's have moved past
design = "build/eco/release_1_4/design_rebuilt.json"

[vars]
start = "build/eco/start/build/flow/results/asap7/demod/final/6_final.def"

# The synthesized netlist of the ECO layout is release 1.3's with the patch applied
# (make eco-patch). The project's equivalence check proves it and the final netlist equal
# to release 1.4's own synthesized netlist, whose unchanged units another synthesis built
# in other gates that the sign-off prover left undecided in run E1.
[files]
synth = "build/eco/patched.v"
def = "build/flow/results/asap7/demod/eco/6_final.def"
gds = "build/flow/results/asap7/demod/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1400" }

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
