# Four-state simulator run of the scan shift testbench

SIM_TOOL ?= poppy

# Simulate the placed netlist with the kit's cell models in zero delay, one thread and a fixed seed.
# A race on the clock paths would show as a chain that is one flop short, never as a pass.
SCAN_SIM = $(SIM_TOOL) sim --threads 1 --seed 1 -nospecify --top scan_shift_tb
