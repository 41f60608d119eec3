# Demodulator build

include tools/flow.mk
include tools/sim.mk
include scripts/measure.mk
include scripts/scan.mk

.PHONY: test model-test function four-state early picture congestion synth floorplan place check-floorplan clean \
	cts route eco gds views equivalence check-flow signoff layout-picture

# The test command of the README and of continuous integration
test: model-test function place check-floorplan scan early four-state check-flow equivalence

model-test:
	python3 model/test_model.py

# Lock, design description, testbench, coverage and mutants, by the sign-off command
function:
	signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants

# Reset check in the four-state simulator: no unknown control output after reset
four-state: bench-four-state

# Constraints and taps of the placed design
early: place
	signoff run signoff/demod.toml --early $(FLOW_RESULTS)/3_place.def

# Trial global route of the placed design, for its congestion figures
congestion: place
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion \
		CONGESTION_ODB=3_6_place_repair_timing.odb CONGESTION_SDC=3_place.sdc

picture:
	python3 scripts/placement_map.py $(FLOW_RESULTS)/3_place.def doc/images/placement.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	mkdir -p $(dir $@)
	$(SYNTH_COMMAND) 2>&1 | tee build/synth/synth.log
	test -s $@

# Start the layout afresh from a new netlist, since the flow is told to take it as old
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_RESULTS)
	cp -p constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp -p $(SYNTH_NETLIST) $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) floorplan
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
		DEF_ODB=2_floorplan.odb DEF_SDC=2_floorplan.sdc DEF_NAME=2_floorplan

place: floorplan
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) place
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) place_repair_timing
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
		DEF_ODB=3_6_place_repair_timing.odb DEF_SDC=3_place.sdc DEF_NAME=3_place
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		TIMING_ODB=3_6_place_repair_timing.odb TIMING_SDC=3_place.sdc

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def

clean:
	rm -rf build/synth build/flow build/views build/equivalence

# Timing, clock and supply summary of a stage
TIMING_REPORT = $(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl

# Clock trees, from the repaired placement
# The flow's clock tree step reads 3_place.odb, which is the placement before
# the post-placement repair, so the repaired database takes its place.
cts: place
	if [ $(FLOW_RESULTS)/3_6_place_repair_timing.odb -nt $(FLOW_RESULTS)/3_place.odb ]; then \
		cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb; fi
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) cts
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=4_timing TIMING_STAGE=4_cts \
		TIMING_ODB=4_cts.odb TIMING_SDC=4_cts.sdc TIMING_PARASITICS=placement

# Global route with repair, then detailed route and filler cells
route: cts
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) grt
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=5_1_timing TIMING_STAGE=5_1_grt \
		TIMING_ODB=5_1_grt.odb TIMING_SDC=5_1_grt.sdc TIMING_PARASITICS=global_routing
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) route
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=5_timing TIMING_STAGE=5_route \
		TIMING_ODB=5_route.odb TIMING_SDC=5_route.sdc TIMING_PARASITICS=extracted

# Timing ECO on the routed database
eco: route
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Targets that read the final layout build it first. Set BUILD_LAYOUT empty to read the one
# that stands, since every stage target runs its step again.
BUILD_LAYOUT ?= gds

# Final database, DEF, netlist and GDS, from the ECO's database
FINAL_RESULTS = build/flow/results/asap7/demod/final
FINAL_MAKE = $(FLOW_MAKE) FLOW_VARIANT=final

gds: eco
	mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FINAL_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FINAL_RESULTS)/5_route.sdc
	$(FINAL_MAKE) do-finish
	$(FINAL_MAKE) do-gds
	test -s $(FINAL_RESULTS)/6_final.gds
	$(FINAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final \
		TIMING_ODB=6_final.odb TIMING_SDC=6_final.sdc TIMING_PARASITICS=extracted

# Hand-off views, each corner's Liberty in a session of its own
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same file.
VIEWS = build/views

views: $(BUILD_LAYOUT)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/demod.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/demod.v
	cp $(FINAL_RESULTS)/6_final.def $(VIEWS)/demod.def
	cp constraints/func.sdc $(VIEWS)/demod_func.sdc
	cp constraints/shift.sdc $(VIEWS)/demod_shift.sdc
	for corner in slow fast; do \
		cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/demod_$$corner.spef; \
		$(FINAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			CORNERS=$$corner ABSTRACT_CORNER=slow VIEWS_DIR=$(CURDIR)/$(VIEWS) || exit 1; \
	done
	ls -l $(VIEWS)

# Flow checks on the reports and logs of every stage
check-flow: $(BUILD_LAYOUT)
	python3 scripts/check_flow.py --final $(FINAL_RESULTS) \
		--reports build/flow/reports/asap7/demod --logs build/flow/logs/asap7/demod --pending signoff/pending

# Equivalence in two steps: the RTL against the synthesized netlist, then that
# netlist against the final one in function mode. Only exit 0 of a step is a
# proof, and a step without an answer (exit 2) fails like any other exit.
equivalence: $(BUILD_LAYOUT)
	@failed=0; \
	status=0; $(EQUIV_SYNTHESIS_COMMAND) || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "PASS  equivalence synthesis: the synthesized netlist is equal to the RTL"; \
	else \
		echo "FAIL  equivalence synthesis: exit $$status"; failed=1; \
	fi; \
	status=0; $(EQUIV_LAYOUT_COMMAND) || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "PASS  equivalence layout: the final netlist is equal to the synthesized one with scan_en low"; \
	else \
		echo "FAIL  equivalence layout: exit $$status"; failed=1; \
	fi; \
	exit $$failed

# Picture of the routed design for the README
layout-picture:
	python3 scripts/layout_picture.py $(FINAL_RESULTS)/6_final.gds doc/images/layout.png \
		$(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,--macro-lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Fresh build, the whole sign-off run and the project's own checks, ending in one line of results
signoff:
	bash scripts/signoff_all.sh
