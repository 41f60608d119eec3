# Testbench runs in Verilator

BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 0.714
BENCH_RUNS ?= workload known_channel reset_core reset_adc reset_bus adc_stop packets calibration refresh \
	captures registers reset_x soft_hold
BENCH_RTL ?= rtl
BENCH_CASES ?= tests/cases
BENCH_DESIGN := $(BENCH_RTL)/demod_pkg.sv $(filter-out $(BENCH_RTL)/demod_pkg.sv,$(wildcard $(BENCH_RTL)/*.sv)) \
	$(wildcard simlib/*.sv)
BENCH_BINARY := $(BENCH_DIR)/obj/demod_tb

.PHONY: bench soft-hold-other-rtl loss-hold-mutants

$(BENCH_BINARY): $(BENCH_DESIGN) $(wildcard tb/*.sv)
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j 4 --top-module demod_tb -Itb -Mdir $(BENCH_DIR)/obj -o demod_tb \
		$(BENCH_DESIGN) tb/demod_tb.sv

# Run every entry, each judged by its last line.
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		/usr/bin/time -f %e -o $$log.time $(BENCH_BINARY) +test=$$run +verilator+quiet \
			+period_ns=$(BENCH_PERIOD) +cases=$(BENCH_CASES) > $$log 2>&1; \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "$$verdict $$run ($$(tail -n 1 $$log.time) s) $$(grep '^FIGURE' $$log)"; \
	done; \
	exit $$failed

# soft_hold on another RTL folder, by default release 1.3's, which has no hold.
# The target passes only when that run ends in BENCH FAIL with ERROR lines.
OTHER_RTL_COMMIT ?= b600dac
OTHER_RTL_COPY := $(BENCH_DIR)/rtl_$(OTHER_RTL_COMMIT)
OTHER_RTL ?= $(OTHER_RTL_COPY)/rtl
OTHER_DIR := $(BENCH_DIR)/other

soft-hold-other-rtl:
	@if [ "$(OTHER_RTL)" = "$(OTHER_RTL_COPY)/rtl" ]; then \
		rm -rf $(OTHER_RTL_COPY) && mkdir -p $(OTHER_RTL_COPY) && \
		git archive $(OTHER_RTL_COMMIT) rtl | tar -x -C $(OTHER_RTL_COPY) || exit 1; \
	fi
	@rm -rf $(OTHER_DIR) && mkdir -p $(OTHER_DIR)/obj
	@echo "building the bench on $(OTHER_RTL)"
	@verilator --binary --timing -j 4 --top-module demod_tb -Itb -Mdir $(OTHER_DIR)/obj -o demod_tb \
		$(OTHER_RTL)/demod_pkg.sv $$(ls $(OTHER_RTL)/*.sv | grep -v '/demod_pkg.sv$$') $(wildcard simlib/*.sv) \
		tb/demod_tb.sv > $(OTHER_DIR)/build.log 2>&1 || { tail -n 20 $(OTHER_DIR)/build.log; exit 1; }
	@log=$(OTHER_DIR)/soft_hold.log; \
	$(OTHER_DIR)/obj/demod_tb +test=soft_hold +verilator+quiet +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	last="$$(tail -n 1 $$log)"; \
	if [ "$${last#BENCH FAIL}" != "$$last" ] && grep -q '^ERROR' $$log; then \
		echo "PASS soft_hold fails on $(OTHER_RTL): $$last"; \
		grep -m 3 '^ERROR' $$log; \
	else \
		echo "FAIL soft_hold did not end in BENCH FAIL with ERROR lines on $(OTHER_RTL): $$last"; \
		exit 1; \
	fi

# Hand mutants of the hold on carrier loss, each in a copy of rtl/ under
# build/bench/hand. Passes only when every mutant gives an ERROR line in some
# run that the unchanged RTL does not give.
loss-hold-mutants: $(BENCH_BINARY)
	@BENCH_DIR=$(BENCH_DIR) BENCH_PERIOD=$(BENCH_PERIOD) bash tb/loss_mutants.sh

# Listed miss: the statement of work asks that no dropped word is counted while a carrier is
# invalid, and the design counts the word in flight at F + 2 (Hold on carrier loss). The target
# passes while reset_adc with +loss_count_strict still fails on that word, so that a change of the
# design shows up.
.PHONY: loss-count-strict-miss
loss-count-strict-miss: $(BENCH_BINARY)
	@log=$(BENCH_DIR)/reset_adc_strict.log; \
	$(BENCH_BINARY) +test=reset_adc +verilator+quiet +period_ns=$(BENCH_PERIOD) +loss_count_strict > $$log 2>&1; \
	last="$$(tail -n 1 $$log)"; \
	if [ "$${last#BENCH FAIL}" != "$$last" ] && grep -q 'EVENTS after the edge that follows the first loss edge: expected 00000000, got 01000000' $$log; then \
		echo "MISS loss count: $$(grep -c '^ERROR' $$log) errors with +loss_count_strict, the word in flight counted at F + 2, as listed"; \
	else \
		echo "FAIL loss count: reset_adc with +loss_count_strict no longer fails on the word in flight ($$last); update the listed miss"; \
		exit 1; \
	fi
