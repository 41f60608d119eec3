# Functional ECO of release 1.4 on the layout of release 1.3

ECO_DIR = build/eco
ECO_START_RESULTS ?= $(ECO_DIR)/start/build/flow/results/asap7/demod
ECO_START_SYNTH ?= $(ECO_DIR)/start/build/synth/demod.v
ECO_RESULTS = build/flow/results/asap7/demod/eco
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco
ECO_UNITS = u_cfg_status top
ECO_PATCH_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_PATCH_LIBERTY = $(foreach vt,RVT LVT SLVT,$(ECO_PATCH_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ECO_PATCH_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach kind,SIMPLE AO OA,$(ECO_PATCH_LIBRARY_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_211120.lib.gz))
ECO_MACRO_LEFS = $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: eco-check eco-unchanged eco-patch-broken eco-start eco-patch eco-patch-update eco-layout eco-layout-update eco-signoff

# Rebuild release 1.3 from the checkout, with the ECO's RTL patch taken back
# ECO_START_STAGE=synth stops after synthesis, which is all that the patch needs.
ECO_START_STAGE ?= layout

eco-start:
	bash scripts/eco_start.sh $(ECO_START_STAGE)

# Compare the new RTL's netlist with release 1.3's and write the patch
# The patch must equal the committed one, so that a change in synthesis or in the RTL
# shows up as a difference rather than as another layout.
eco-patch: eco-start $(SYNTH_NETLIST)
	python3 scripts/eco_patch.py --old $(ECO_START_SYNTH) --new $(SYNTH_NETLIST) --liberty $(ECO_PATCH_LIBERTY) \
		--lef $(ECO_MACRO_LEFS) --scan-flop DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R --units $(ECO_UNITS) \
		--smt $(ECO_DIR)/compare.smt2 --tcl $(ECO_DIR)/patch.tcl --list $(ECO_DIR)/changes.rst
	@if cmp -s eco/patch.tcl $(ECO_DIR)/patch.tcl && cmp -s eco/changes.rst $(ECO_DIR)/changes.rst; then \
		echo "PASS eco patch: equal to the committed eco/patch.tcl and eco/changes.rst"; \
	else \
		echo "FAIL eco patch: differs from the committed one (make eco-patch-update takes the new one)"; \
		diff eco/changes.rst $(ECO_DIR)/changes.rst | head -40; exit 1; \
	fi

# The patch from a rebuild of release 1.3's synthesis alone, for the test command
eco-check:
	$(MAKE) --no-print-directory eco-patch ECO_START_STAGE=synth
	$(MAKE) --no-print-directory eco-patch-broken

# The comparison must find a point that a planted gate change in the old netlist alters
ECO_PLANT = u_cfg_status._4529_=NOR2x1_ASAP7_75t_R

eco-patch-broken:
	@mkdir -p $(ECO_DIR)/broken
	python3 scripts/eco_patch.py --old $(ECO_START_SYNTH) --new $(SYNTH_NETLIST) --liberty $(ECO_PATCH_LIBERTY) \
		--lef $(ECO_MACRO_LEFS) --scan-flop DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R --units $(ECO_UNITS) \
		--plant $(ECO_PLANT) --smt $(ECO_DIR)/broken/compare.smt2 --tcl $(ECO_DIR)/broken/patch.tcl \
		--list $(ECO_DIR)/broken/changes.rst > $(ECO_DIR)/broken/patch.log 2>&1 || { cat $(ECO_DIR)/broken/patch.log; exit 1; }
	@committed=$$(grep -c '^- ' eco/changes.rst); planted=$$(grep -c '^- ' $(ECO_DIR)/broken/changes.rst); \
	if [ $$planted -gt $$committed ]; then \
		echo "PASS eco patch finds the planted change: $$planted points and registers listed, against $$committed"; \
	else \
		echo "FAIL eco patch missed the planted change ($(ECO_PLANT)): $$planted listed, against $$committed"; exit 1; \
	fi

eco-patch-update:
	cp $(ECO_DIR)/patch.tcl eco/patch.tcl
	cp $(ECO_DIR)/changes.rst eco/changes.rst

eco-layout-update:
	cp $(ECO_DIR)/eco_frozen.toml signoff/eco_frozen.toml
	cp $(ECO_DIR)/layout.rst eco/layout.rst
	cp $(ECO_DIR)/spares.txt eco/spares.txt

# Apply the patch and the spares to release 1.3's final database, then finish and stream out
eco-layout: eco-patch
	rm -rf $(ECO_RESULTS) build/flow/logs/asap7/demod/eco build/flow/reports/asap7/demod/eco
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_RESULTS)/final/6_final.odb $(ECO_RESULTS)/5_start.odb
	cp $(ECO_START_RESULTS)/final/6_final.sdc $(ECO_RESULTS)/5_start.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_eco_functional \
		ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) ECO_LAYOUT_LIST=$(abspath $(ECO_DIR)/layout.txt) \
		ECO_START_CHAINS=$(abspath $(ECO_START_RESULTS)/base/scan_chains.txt) \
		ECO_CHAINS=$(abspath $(ECO_RESULTS)/scan_chains.txt) SPARE_REPORT=$(abspath $(ECO_DIR)/spares.txt)
	$(ECO_MAKE) do-finish
	$(ECO_MAKE) do-gds
	test -s $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final \
		TIMING_ODB=6_final.odb TIMING_SDC=6_final.sdc TIMING_PARASITICS=extracted
	python3 scripts/eco_frozen.py --layout-list $(ECO_DIR)/layout.txt --spares $(ECO_DIR)/spares.txt \
		--toml $(ECO_DIR)/eco_frozen.toml --rst $(ECO_DIR)/layout.rst
	@if cmp -s signoff/eco_frozen.toml $(ECO_DIR)/eco_frozen.toml && cmp -s eco/layout.rst $(ECO_DIR)/layout.rst \
		&& cmp -s eco/spares.txt $(ECO_DIR)/spares.txt; then \
		echo "PASS eco layout: its lists equal the committed signoff/eco_frozen.toml, eco/layout.rst and eco/spares.txt"; \
	else \
		echo "FAIL eco layout: its list differs from the committed one (make eco-layout-update takes the new one)"; \
		diff signoff/eco_frozen.toml $(ECO_DIR)/eco_frozen.toml | head -20; exit 1; \
	fi

# Whole sign-off of the ECO layout from a clean checkout, ending in one line of results
eco-signoff: export SIGNOFF_RUN ?=
eco-signoff:
	bash scripts/signoff_eco.sh

# Clock trees and ADC lanes of the ECO layout against release 1.3's: cells and connections
# must be the same; rerouted wires are listed. A copy with one bus_clk tree buffer moved must fail.
eco-unchanged:
	python3 scripts/eco_unchanged.py $(ECO_START_RESULTS)/final/6_final.def $(ECO_RESULTS)/6_final.def \
		| tee $(ECO_DIR)/unchanged.txt
	@mkdir -p $(ECO_DIR)/broken
	sed 's/^\(    - clkbuf_0_bus_clk [^(]*( \)\([0-9]*\)/\1999\2/' $(ECO_RESULTS)/6_final.def > $(ECO_DIR)/broken/moved.def
	@if python3 scripts/eco_unchanged.py $(ECO_START_RESULTS)/final/6_final.def $(ECO_DIR)/broken/moved.def \
		> $(ECO_DIR)/broken/unchanged.txt; then \
		echo "FAIL eco unchanged passed a layout with a bus_clk tree buffer moved"; exit 1; \
	elif grep -q "cell clkbuf_0_bus_clk differs" $(ECO_DIR)/broken/unchanged.txt; then \
		echo "PASS eco unchanged fails on a layout with a bus_clk tree buffer moved"; \
	else \
		echo "FAIL eco unchanged failed, but not on the moved buffer"; cat $(ECO_DIR)/broken/unchanged.txt; exit 1; \
	fi
