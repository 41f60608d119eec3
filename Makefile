# Demodulator build

include tools/flow.mk
include tools/sim.mk
include scripts/measure.mk
include scripts/scan.mk

.PHONY: test model-test function four-state early picture congestion synth floorplan place check-floorplan clean

# The test command of the README and of continuous integration
test: model-test function place check-floorplan scan early four-state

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
	rm -rf build/synth build/flow
