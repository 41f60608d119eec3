# The 1.50 GHz speed grade of the same build as signoff/demod.toml: the same layout, bench and
# views, timed with the constraints of the grade (SPEED_GRADE in each mode's SDC)
include = ["signoff/demod_fast.limits.toml", "signoff/layout.toml", "signoff/power.toml", "signoff/crossings.toml",
  "signoff/coverage.toml"]
# The grade's copy of design.json, with the bench's ADCs at the 1.50 GHz rate (make grade-bench)
design = "build/grade/demod_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1500" }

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
