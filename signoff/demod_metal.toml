# Release 1.6: the metal-only ECO on the layout of release 1.5

include = ["signoff/demod.limits.toml", "signoff/power.toml", "signoff/crossings.toml", "signoff/coverage.toml"]
# Release 1.6's RTL, bench and test cases from their rebuild (make metal-new), which today's have moved past
design = "build/eco/release_1_6/design_rebuilt.json"

[vars]
start = "build/eco/release_1_5/build/flow/results/asap7/demod/final/6_final.def"

# The synthesized netlist of the ECO layout is release 1.5's with the spare patch (make metal-patch),
# which the patch step proves equal to release 1.6's synthesized netlist at every point.
[files]
synth = "build/metal/patched.v"
def = "build/flow/results/asap7/demod/metal/6_final.def"
gds = "build/flow/results/asap7/demod/metal/6_final.gds"

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c06r03_flop"]
reason = "the spare flop that becomes CONTROL bit 7 joins the core_clk leaf clknet_leaf_269__0102_ as its one new sink"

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

# A metal-only change: every cell stays as release 1.5 has it
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins the patch changes, as eco/metal_nets.txt lists them
[[goal]]
figure = "nets_rerouted"
max = 28
