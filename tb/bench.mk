# Testbench runs in Verilator

BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 0.714
BENCH_RUNS ?= workload known_channel reset_core reset_adc reset_bus adc_stop packets calibration refresh \
	captures registers reset_x
BENCH_DESIGN := rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard simlib/*.sv)
BENCH_BINARY := $(BENCH_DIR)/obj/demod_tb

.PHONY: bench

$(BENCH_BINARY): $(BENCH_DESIGN) $(wildcard tb/*.sv)
	verilator --binary --timing -j 4 --top-module demod_tb -Itb -Mdir $(BENCH_DIR)/obj -o demod_tb \
		$(BENCH_DESIGN) tb/demod_tb.sv

# Run every entry, each judged by its last line.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		/usr/bin/time -f %e -o $$log.time $(BENCH_BINARY) +test=$$run +verilator+quiet \
			+period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "$$verdict $$run ($$(tail -n 1 $$log.time) s) $$(grep '^FIGURE' $$log)"; \
	done; \
	exit $$failed
