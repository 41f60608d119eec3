# Layout results and power sources

[files]
synth = "build/synth/demod.v"
def = "build/flow/results/asap7/demod/final/6_final.def"
gds = "build/flow/results/asap7/demod/final/6_final.gds"

# The chip's bumps land on a 50 um grid over the block (x 26.7 to 176.7 um,
# y 18.2 to 118.2 um). Each bump feeds the nearest M9 strap of its rail, at
# the bump's height. The straps follow the power grid's 21.6 um pitch from
# x 7.68 um (VDD) and 5.08 um (VSS), so the points must move with the outline.
[power]
mode = "func"
sources.VDD = [["M9", 29.28, 18.2], ["M9", 72.48, 18.2], ["M9", 137.28, 18.2], ["M9", 180.48, 18.2], ["M9", 29.28, 68.2], ["M9", 72.48, 68.2], ["M9", 137.28, 68.2], ["M9", 180.48, 68.2], ["M9", 29.28, 118.2], ["M9", 72.48, 118.2], ["M9", 137.28, 118.2], ["M9", 180.48, 118.2]]
sources.VSS = [["M9", 26.68, 18.2], ["M9", 69.88, 18.2], ["M9", 134.68, 18.2], ["M9", 177.88, 18.2], ["M9", 26.68, 68.2], ["M9", 69.88, 68.2], ["M9", 134.68, 68.2], ["M9", 177.88, 68.2], ["M9", 26.68, 118.2], ["M9", 69.88, 118.2], ["M9", 134.68, 118.2], ["M9", 177.88, 118.2]]
