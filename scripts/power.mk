# Power record of a sign-off run

POWER_SIGNOFF ?= build/signoff/demod
POWER_LAYOUT ?= $(FINAL_RESULTS)
POWER_RECORD ?= runs/power.rst
POWER_OUT = build/power
POWER_RUN ?=

# The RTL run takes the plusargs of the sign-off command's own workload run
POWER_WORKLOAD = $(filter-out +so_% +verilator%,$(filter +%,$(shell cat $(POWER_SIGNOFF)/activity/run.log.cmd 2>/dev/null)))

.PHONY: power-record

power-record:
	@test -n "$(POWER_RUN)" || { echo "Name this run: make power-record POWER_RUN=..."; exit 1; }
	@test -n "$(POWER_WORKLOAD)" || { echo "power record: no workload run in $(POWER_SIGNOFF)/activity/run.log.cmd"; exit 1; }
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
	echo $(POWER_WORKLOAD) > $(POWER_OUT)/workload.args
	@echo "power record: workload $(POWER_WORKLOAD) on the RTL, values into $(POWER_OUT)/workload.vcd"
	$(SIM_DUMP) $(SIM_FOUR_STATE_SOURCES) scripts/power_dump.sv +vcd=$(POWER_OUT)/workload.vcd $(POWER_WORKLOAD) \
		> $(POWER_OUT)/workload.log 2>&1
	@test "$$(tail -n 1 $(POWER_OUT)/workload.log)" = "BENCH PASS" \
		|| { echo "power record: the RTL run did not pass, see $(POWER_OUT)/workload.log"; exit 1; }
	python3 scripts/power_table.py --signoff $(POWER_SIGNOFF) --layout $(POWER_LAYOUT)/6_final.def \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef --vcd $(POWER_OUT)/workload.vcd --record $(POWER_RECORD) \
		--run $(POWER_RUN)
