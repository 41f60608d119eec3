# Power sources of the chip's bumps

# The chip's bumps land on a 50 um grid over the block (x 26.7 to 176.7 um,
# y 18.2 to 118.2 um). Each bump feeds the nearest M9 strap of its rail, at
# the bump's height. The strap centres follow the power grid's 5.2 um pitch from
# x 4.68 um (VDD) and 2.08 um (VSS), so the points must move with the outline
# and with the grid.
[power]
mode = "func"
sources.VDD = [["M9", 25.48, 18.2], ["M9", 77.48, 18.2], ["M9", 124.28, 18.2], ["M9", 176.28, 18.2], ["M9", 25.48, 68.2], ["M9", 77.48, 68.2], ["M9", 124.28, 68.2], ["M9", 176.28, 68.2], ["M9", 25.48, 118.2], ["M9", 77.48, 118.2], ["M9", 124.28, 118.2], ["M9", 176.28, 118.2]]
sources.VSS = [["M9", 28.08, 18.2], ["M9", 74.88, 18.2], ["M9", 126.88, 18.2], ["M9", 178.88, 18.2], ["M9", 28.08, 68.2], ["M9", 74.88, 68.2], ["M9", 126.88, 68.2], ["M9", 178.88, 68.2], ["M9", 28.08, 118.2], ["M9", 74.88, 118.2], ["M9", 126.88, 118.2], ["M9", 178.88, 118.2]]
