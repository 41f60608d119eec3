# Scan chain checks

include tools/scan_sim.mk

SCAN_DIR = build/scan
# The chains are checked and shifted on the delivered layout, after every hold and timing repair
SCAN_DEF = $(dir $(FLOW_RESULTS))final/6_final.def
SCAN_CHAINS = $(FLOW_RESULTS)/scan_chains.txt
SCAN_TABLE = $(SCAN_DIR)/chains.mem
SCAN_NETLIST = $(SCAN_DIR)/demod_scan.v
SCAN_BROKEN_NETLIST = $(SCAN_DIR)/demod_scan_broken.v
SCAN_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS = $(addprefix $(SCAN_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef \
	fakeram7_256x32.lef fakeram_256x64.lef)
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_CELL_DIR = $(SCAN_DIR)/cells
SCAN_MACRO_MODELS = simlib/fakeram7_256x32.sv simlib/fakeram_256x64.sv simlib/fakeregfile_64x64.sv
# Core chains differ by one flop at most, unless an ECO has stitched new flops into its nearest chains
SCAN_SPREAD ?= 1

.PHONY: scan scan-check scan-check-broken scan-shift scan-shift-broken

scan: scan-check scan-check-broken scan-shift scan-shift-broken

# Non-scan flops and chain rules on the placed layout
scan-check: $(SCAN_TABLE)

$(SCAN_TABLE): $(SCAN_DEF) $(SCAN_CHAINS) scripts/check_scan.py
	@mkdir -p $(SCAN_DIR)
	rm -f $@
	python3 scripts/check_scan.py $(SCAN_DEF) $(SCAN_CHAINS) --lef-folder $(SCAN_LEF_DIR) --spread $(SCAN_SPREAD) --table $@

# The check must fail on a listing with two flops of one chain swapped
scan-check-broken: $(SCAN_TABLE)
	grep -v '^#' $(SCAN_CHAINS) \
		| awk '{ if ($$1 == 7 && $$2 == 10) $$2 = 11; else if ($$1 == 7 && $$2 == 11) $$2 = 10; print }' \
		| sort -k1,1n -k2,2n > $(SCAN_DIR)/scan_chains_broken.txt
	@if python3 scripts/check_scan.py $(SCAN_DEF) $(SCAN_DIR)/scan_chains_broken.txt \
		--lef-folder $(SCAN_LEF_DIR) --spread $(SCAN_SPREAD) > $(SCAN_DIR)/check_broken.log 2>&1; then \
		echo "FAIL scan check passed a broken listing"; exit 1; \
	elif grep -q "^FAIL chain 7 position 10" $(SCAN_DIR)/check_broken.log; then \
		echo "PASS scan check fails on a broken listing: $$(grep -m1 '^FAIL' $(SCAN_DIR)/check_broken.log)"; \
	else \
		echo "FAIL scan check failed on a broken listing, but not on the swapped flops"; \
		cat $(SCAN_DIR)/check_broken.log; exit 1; \
	fi

# Netlist of the placed layout, written by OpenROAD from the DEF
# Taps, and the fill of a routed layout, have no model and no function.
SCAN_REMOVE_CELLS = TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 \
	DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
$(SCAN_NETLIST): $(SCAN_DEF)
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(foreach lef,$(SCAN_LEFS),'read_lef $(lef)') 'read_def $(SCAN_DEF)' \
		'write_verilog -remove_cells {$(SCAN_REMOVE_CELLS)} $@' > $(SCAN_DIR)/write_netlist.tcl
	openroad -no_splash -threads 4 -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1
	test -s $@

$(SCAN_BROKEN_NETLIST): $(SCAN_NETLIST) $(SCAN_TABLE)
	python3 scripts/check_scan.py $(SCAN_DEF) $(SCAN_CHAINS) --lef-folder $(SCAN_LEF_DIR) --spread $(SCAN_SPREAD) \
		--break-netlist $(SCAN_NETLIST) $@ > $(SCAN_DIR)/break_netlist.log
	grep "wrote $@" $(SCAN_DIR)/break_netlist.log

# Kit cell models, copied for the LVT and SLVT names, which share the RVT functions
$(SCAN_CELL_DIR)/.copied: $(SCAN_KIT_MODELS)
	@mkdir -p $(SCAN_CELL_DIR)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	for model in $(SCAN_KIT_MODELS); do \
		name=$$(basename $$model .v); \
		cp $$model $(SCAN_CELL_DIR)/$$name.v; \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_CELL_DIR)/$${name}_$$vt.v; \
		done; \
	done
	touch $@

SCAN_SIM_FILES = $(SCAN_CELL_DIR)/*.v $(SCAN_MACRO_MODELS)

# Shift a pattern through every chain of the placed netlist
scan-shift: $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_CELL_DIR)/.copied tb/scan_shift_tb.sv
	@$(SCAN_SIM) $(SCAN_SIM_FILES) $(SCAN_NETLIST) tb/scan_shift_tb.sv +chains=$(SCAN_TABLE) \
		> $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; \
	grep "^scan_shift_tb: chain" $(SCAN_DIR)/shift.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/shift.log)" = "SCAN SHIFT PASS" ]; then \
		echo "PASS scan shift"; \
	else \
		echo "FAIL scan shift (exit $$status), see $(SCAN_DIR)/shift.log"; exit 1; \
	fi

# The same run must fail on a netlist with one SI rewired
scan-shift-broken: $(SCAN_BROKEN_NETLIST) $(SCAN_TABLE) $(SCAN_CELL_DIR)/.copied tb/scan_shift_tb.sv
	@$(SCAN_SIM) $(SCAN_SIM_FILES) $(SCAN_BROKEN_NETLIST) tb/scan_shift_tb.sv +chains=$(SCAN_TABLE) \
		> $(SCAN_DIR)/shift_broken.log 2>&1; \
	status=$$?; \
	grep "^scan_shift_tb: chain  5" $(SCAN_DIR)/shift_broken.log; \
	if [ $$status -ne 0 ] && grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/shift_broken.log \
		&& grep -q "^scan_shift_tb: chain  5 .* [1-9][0-9]* wrong" $(SCAN_DIR)/shift_broken.log; then \
		echo "PASS scan shift fails on a broken chain"; \
	else \
		echo "FAIL scan shift did not fail on chain 5 of the broken netlist, see $(SCAN_DIR)/shift_broken.log"; \
		exit 1; \
	fi
