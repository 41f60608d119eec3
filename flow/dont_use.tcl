# Cells kept out of repair

# The post-placement repair step sets no don't-use list of its own, and
# without one it swaps flops to LVT and SLVT, which the plan keeps at RVT.
set_dont_use $::env(DONT_USE_CELLS)
