# Four-state simulator runs of the testbench

SIM_TOOL ?= poppy
SIM_FOUR_STATE_DIR ?= build/bench/four_state
SIM_FOUR_STATE_RUNS ?= reset_x
# The RTL and bench come from the checkout, or from the rebuild of an earlier release that
# SIM_BENCH_ROOT names
SIM_BENCH_ROOT ?=
SIM_BENCH_PREFIX = $(if $(SIM_BENCH_ROOT),$(SIM_BENCH_ROOT)/)
SIM_FOUR_STATE_SOURCES := $(SIM_BENCH_PREFIX)rtl/demod_pkg.sv \
	$(filter-out $(SIM_BENCH_PREFIX)rtl/demod_pkg.sv,$(wildcard $(SIM_BENCH_PREFIX)rtl/*.sv)) \
	$(wildcard simlib/*.sv) $(SIM_BENCH_PREFIX)tb/demod_tb.sv

# Keep one thread and a fixed seed, so that a run repeats exactly. The bench
# gives its delays in ns literals, which need a picosecond time precision.
SIM_FOUR_STATE = $(SIM_TOOL) sim --threads 1 --seed 1 --timescale 1ps/1ps -I $(SIM_BENCH_PREFIX)tb --top demod_tb

.PHONY: bench-four-state

bench-four-state:
	@mkdir -p $(SIM_FOUR_STATE_DIR); \
	failed=0; \
	for run in $(SIM_FOUR_STATE_RUNS); do \
		log=$(SIM_FOUR_STATE_DIR)/$$run.log; \
		$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_SOURCES) +test=$$run +period_ns=0.714 > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; \
		else verdict=FAIL; failed=1; fi; \
		echo "$$verdict $$run (four-state)"; \
	done; \
	exit $$failed

# The same bench on a netlist, with the kit's cell models in zero delay. Every
# register and memory word starts unknown.
SIM_FOUR_STATE_NETLIST = $(SIM_TOOL) sim --threads 1 --seed 1 -nospecify --timescale 1ps/1ps -I $(SIM_BENCH_PREFIX)tb \
	--top demod_tb

# Start the netlist's cells from random values of a seed instead of unknown
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module demod

# Value dump of one bench run on the RTL, for the power record. The harness
# scripts/power_dump.sv names the file, and the simulator writes unpacked
# arrays into it only when asked.
SIM_DUMP = $(SIM_TOOL) sim --threads 1 --seed 1 --timescale 1ps/1ps -I tb --top power_dump +vcd_arrays
