# Release 1.3 against the present RTL in Verilator

COMPARE_DIR ?= build/compare
COMPARE_COMMIT ?= b600dac
COMPARE_PERIOD ?= 0.714
COMPARE_PLUSARGS ?=
COMPARE_OLD = $(COMPARE_DIR)/rtl_$(COMPARE_COMMIT)
COMPARE_LIST = $(COMPARE_OLD)/prefixed.list
COMPARE_BINARY = $(COMPARE_DIR)/obj/compare_tb
COMPARE_RTL ?= rtl
COMPARE_DESIGN := $(COMPARE_RTL)/demod_pkg.sv $(filter-out $(COMPARE_RTL)/demod_pkg.sv,$(wildcard $(COMPARE_RTL)/*.sv)) \
	$(wildcard simlib/*.sv)

# Counts that a run must show above zero, and those that a passing run must show at zero
COMPARE_COUNTS = core_cycles bus_cycles soft_words status_words config_words bus_words id_reads revision_words \
	control_writes resets_bus
COMPARE_ZERO = differences errors

.PHONY: compare-1-3 compare-1-3-broken

# Take the old RTL out with git and put release13_ before its module and package names.
# The renamed copy stays in the build folder.
$(COMPARE_LIST): tb/prefix_modules.py
	@rm -rf $(COMPARE_OLD) && mkdir -p $(COMPARE_OLD)
	@git archive $(COMPARE_COMMIT) rtl | tar -x -C $(COMPARE_OLD)
	@test -f $(COMPARE_OLD)/rtl/demod.sv || { echo "compare: no rtl/demod.sv in $(COMPARE_COMMIT)"; exit 1; }
	@python3 tb/prefix_modules.py --prefix release13_ $(COMPARE_OLD)/rtl $(COMPARE_OLD)/prefixed > $@.part
	@mv $@.part $@
	@echo "compare: $$(head -n 1 $@)"

$(COMPARE_BINARY): $(COMPARE_LIST) $(COMPARE_DESIGN) tb/compare_tb.sv tb/bench_pkg.sv tb/adc_source.sv
	@mkdir -p $(COMPARE_DIR)/obj
	@echo "compare: building both copies, log $(COMPARE_DIR)/build.log"
	@start=$$(date +%s); \
	verilator --binary --timing -j 4 --top-module compare_tb -Itb -Mdir $(COMPARE_DIR)/obj -o compare_tb \
		$(COMPARE_DESIGN) $(COMPARE_OLD)/prefixed/release13_demod_pkg.sv \
		$$(ls $(COMPARE_OLD)/prefixed/*.sv | grep -v '/release13_demod_pkg.sv$$') tb/compare_tb.sv \
		> $(COMPARE_DIR)/build.log 2>&1 || { tail -n 20 $(COMPARE_DIR)/build.log; exit 1; }; \
	echo "compare: built in $$(( $$(date +%s) - start )) s"

# Run the bench with plusargs $(2) into log $(1), showing its progress as it runs.
# The simulator's exit status ends the log, so that the checks below can read it.
define compare_run
rm -f $(1); \
{ $(COMPARE_BINARY) +verilator+quiet +period_ns=$(COMPARE_PERIOD) $(COMPARE_PLUSARGS) $(2); echo "exit $$?"; } 2>&1 \
	| tee $(1) | grep --line-buffered -E '^(\[compare\]|DIFF |ERROR|COMPARE)' || true; \
test -s $(1) || { echo "FAIL no log $(1)"; exit 1; }; \
grep -E '^(COUNT|DIFFERENCES) ' $(1) | sed 's/^[A-Z]* /compare: /'
endef

# Value of one COUNT line, or with $(3) of one DIFFERENCES line, empty when the line is missing or unparsed
compare_count = sed -n "s/^$(if $(3),DIFFERENCES,COUNT) $(2) \([0-9][0-9]*\)\$$/\1/p" $(1) | tail -n 1

# The run passes with every count present and above zero, no difference and no error,
# COMPARE PASS as the bench's last line and exit status 0.
compare-1-3: $(COMPARE_BINARY)
	@echo "compare: release 1.3 ($(COMPARE_COMMIT)) against $(COMPARE_RTL)/, log $(COMPARE_DIR)/compare.log"
	@start=$$(date +%s); log=$(COMPARE_DIR)/compare.log; \
	$(call compare_run,$$log,); \
	failed=0; \
	for name in $(COMPARE_COUNTS); do \
		value=$$($(call compare_count,$$log,$$name)); \
		if [ -z "$$value" ] || [ "$$value" -eq 0 ]; then echo "compare: count $$name missing or zero"; failed=1; fi; \
	done; \
	for name in $(COMPARE_ZERO); do \
		value=$$($(call compare_count,$$log,$$name)); \
		if [ "$$value" != 0 ]; then echo "compare: count $$name is '$$value', not 0"; failed=1; fi; \
	done; \
	ended="$$(tail -n 1 $$log)"; \
	if [ "$$ended" != "exit 0" ]; then echo "compare: simulator ended with '$$ended'"; failed=1; fi; \
	verdict="$$(tail -n 2 $$log | head -n 1)"; \
	if [ "$$verdict" != "COMPARE PASS" ]; then failed=1; fi; \
	if [ $$failed -eq 0 ]; then \
		echo "PASS compare-1-3 ($$(( $$(date +%s) - start )) s)"; \
	else \
		echo "FAIL compare-1-3 ($$(( $$(date +%s) - start )) s): $$verdict"; exit 1; \
	fi

# The same run with three planted differences on the present copy: CONTROL bit 6 in
# one write, one bit of one ADC A sample and one bit of one bus word, all before the
# run ends. It passes only when the run finishes with every count above zero and no
# error, and the comparison reports differences on soft_valid, soft_data, sts_data
# (CONTROL and EVENTS read back) and mbus_out.
COMPARE_PLANTED_PORTS = soft_valid soft_data sts_data mbus_out

compare-1-3-broken: $(COMPARE_BINARY)
	@echo "compare: planted differences, log $(COMPARE_DIR)/compare_broken.log"
	@start=$$(date +%s); log=$(COMPARE_DIR)/compare_broken.log; \
	$(call compare_run,$$log,+plant_hold +plant_sample +plant_bus); \
	failed=0; \
	for name in $(COMPARE_COUNTS); do \
		value=$$($(call compare_count,$$log,$$name)); \
		if [ -z "$$value" ] || [ "$$value" -eq 0 ]; then echo "compare: count $$name missing or zero"; failed=1; fi; \
	done; \
	for port in $(COMPARE_PLANTED_PORTS); do \
		value=$$($(call compare_count,$$log,$$port,port)); \
		if [ -z "$$value" ] || [ "$$value" -eq 0 ]; then echo "compare: no difference on $$port"; failed=1; fi; \
	done; \
	differences=$$($(call compare_count,$$log,differences)); \
	errors=$$($(call compare_count,$$log,errors)); \
	if [ "$$errors" != 0 ]; then echo "compare: bench errors '$$errors' besides the differences"; failed=1; fi; \
	ended="$$(tail -n 1 $$log)"; \
	if [ "$$ended" != "exit 0" ]; then echo "compare: simulator ended with '$$ended'"; failed=1; fi; \
	verdict="$$(tail -n 2 $$log | head -n 1)"; \
	if [ "$$verdict" != "COMPARE FAIL $$differences differences, 0 errors" ]; then \
		echo "compare: verdict '$$verdict'"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
		echo "PASS compare-1-3-broken ($$(( $$(date +%s) - start )) s): $$differences differences reported"; \
	else \
		echo "FAIL compare-1-3-broken ($$(( $$(date +%s) - start )) s): planted differences not reported as planted"; \
		exit 1; \
	fi
