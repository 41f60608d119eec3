# Demodulator build

include flow/release.mk

# The name of a whole run, which its generated documents quote: by default the checkout's short
# commit, with -dirty when tracked files have changed since it
ifeq ($(strip $(SIGNOFF_RUN)),)
SIGNOFF_RUN := $(shell git describe --always --dirty --abbrev=7 --exclude='*' 2>/dev/null)
endif
export SIGNOFF_RUN
include tools/flow.mk
include tools/sim.mk
include scripts/measure.mk
include scripts/scan.mk
include scripts/eco.mk
include scripts/power.mk
include tb/compare.mk
include scripts/masks.mk
include scripts/worst.mk
include scripts/grade.mk
include scripts/metal.mk

.PHONY: held-route test model-test function four-state four-state-final early picture congestion synth floorplan place check-floorplan clean \
	capture-measure capture-report-broken \
	cts route eco gds views views-write views-check capture-report interface-sheet equivalence check-flow \
	signoff layout-picture ir-map prove-mutants spares-test FORCE

# Targets that read the final layout build it first, which redoes only the stages whose inputs
# changed. Set BUILD_LAYOUT empty to read the one that stands without that check. It is set
# before the first rule that names it, since make reads a rule's prerequisites where it stands.
BUILD_LAYOUT ?= gds

# The test command of the README and of continuous integration
test: model-test function grade-bench-broken compare-1-3 compare-1-3-broken prove-mutants place check-floorplan scan early four-state check-flow equivalence loss-count-strict-miss

model-test:
	python3 model/test_model.py

# The listed miss of the loss count, which must still fail as listed
loss-count-strict-miss:
	$(MAKE) --no-print-directory -f tb/bench.mk loss-count-strict-miss

# Lock, design description, testbench, coverage and mutants, by the sign-off command
function:
	signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants

# Reset check in the four-state simulator: no unknown control output after reset,
# on the RTL and on the final netlist
four-state: bench-four-state four-state-final

# The final netlist runs reset_x from every register unknown, and from three random
# starts, since a fault can hide behind an unknown that a real start resolves. A copy
# whose core reset pin is cut off from its synchronizer must fail on an unknown
# control output, or the check could not see a lost reset.
FOUR_STATE_FINAL_DIR = build/four_state_final
FOUR_STATE_FINAL_FILES = $(SIM_BENCH_PREFIX)rtl/demod_pkg.sv $(SCAN_CELL_DIR)/*.v $(SCAN_MACRO_MODELS)
FOUR_STATE_FINAL_RUN = $(SIM_FOUR_STATE_NETLIST) $(FOUR_STATE_FINAL_FILES)
FOUR_STATE_FINAL_SEEDS = 1 2 3

four-state-final: $(BUILD_LAYOUT) $(SCAN_CELL_DIR)/.copied
	@mkdir -p $(FOUR_STATE_FINAL_DIR)
	@$(FOUR_STATE_FINAL_RUN) $(FINAL_RESULTS)/6_final.v $(SIM_BENCH_PREFIX)tb/demod_tb.sv +test=reset_x +period_ns=0.714 \
		> $(FOUR_STATE_FINAL_DIR)/reset_x.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOUR_STATE_FINAL_DIR)/reset_x.log)" = "BENCH PASS" ]; then \
		echo "PASS reset_x (four-state, final netlist)"; \
	else \
		echo "FAIL reset_x (four-state, final netlist, exit $$status), see $(FOUR_STATE_FINAL_DIR)/reset_x.log"; exit 1; \
	fi
	@failed=0; \
	for seed in $(FOUR_STATE_FINAL_SEEDS); do \
		log=$(FOUR_STATE_FINAL_DIR)/reset_x_random_$$seed.log; \
		$(FOUR_STATE_FINAL_RUN) $(call SIM_RANDOM_START,$$seed) $(FINAL_RESULTS)/6_final.v $(SIM_BENCH_PREFIX)tb/demod_tb.sv \
			+test=reset_x +period_ns=0.714 > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASS reset_x (final netlist, random start $$seed)"; \
		else \
			echo "FAIL reset_x (final netlist, random start $$seed, exit $$status), see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed
	@python3 scripts/cut_reset.py $(FINAL_RESULTS)/6_final.v $(FOUR_STATE_FINAL_DIR)/demod_reset_cut.v \
		> $(FOUR_STATE_FINAL_DIR)/cut.log || { cat $(FOUR_STATE_FINAL_DIR)/cut.log; exit 1; }
	@$(FOUR_STATE_FINAL_RUN) $(FOUR_STATE_FINAL_DIR)/demod_reset_cut.v $(SIM_BENCH_PREFIX)tb/demod_tb.sv +test=reset_x +period_ns=0.714 \
		> $(FOUR_STATE_FINAL_DIR)/reset_x_cut.log 2>&1; \
	status=$$?; \
	if [ "$$(tail -n 1 $(FOUR_STATE_FINAL_DIR)/reset_x_cut.log)" != "BENCH PASS" ] \
		&& grep -q "control output unknown" $(FOUR_STATE_FINAL_DIR)/reset_x_cut.log; then \
		echo "PASS reset_x fails with the core reset cut (exit $$status): $$(grep -m1 'control output unknown' $(FOUR_STATE_FINAL_DIR)/reset_x_cut.log)"; \
	else \
		echo "FAIL reset_x did not fail on an unknown control output with the core reset cut (exit $$status)"; exit 1; \
	fi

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

# Stage stamps
# Synthesis and each layout stage run again only when the hash of their inputs changes,
# never on a file's date. A layout stage that runs first removes its own outputs and those
# of every later stage, so that it reads nothing an earlier run left. Each stamp takes in
# the stamp of the stage before it, so a stage that runs again makes every later one run.
STAMPS = build/flow/stamps
STAGE_STAMP = python3 scripts/stage_stamp.py
FLOW_LOGS = build/flow/logs/asap7/demod/base
FLOW_REPORTS = build/flow/reports/asap7/demod/base

FORCE:

$(STAMPS)/%.inputs: FORCE
	@$(STAGE_STAMP) $@ $(addprefix --after ,$(STAGE_AFTER_$*)) $(addprefix --file ,$(STAGE_FILES_$*)) \
		--text "$(PNR_VERSION)" $(if $(STAGE_TEXT_$*),--text "$(STAGE_TEXT_$*)") --text "settings $(LAYOUT_OVERRIDES)"

# Settings of the layout given on the make command line count as inputs. Ones set in the
# environment do not, since flow/config.mk sets each of its own over the environment.
LAYOUT_SETTINGS := $(shell sed -n 's/^[a-z ]*\([A-Z][A-Z0-9_]*\) *[:?+]*=.*/\1/p' flow/release.mk flow/config.mk tools/flow.mk)
LAYOUT_OVERRIDES = $(strip $(foreach name,$(LAYOUT_SETTINGS),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))
FLOW_SCRIPTS = $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
	$(FLOW_HOME)/platforms/asap7/*.tcl $(FLOW_HOME)/platforms/asap7/*.mk)

STAGE_FILES_floorplan = $(SYNTH_NETLIST) constraints/func.sdc /opt/signoff/sdc.tcl Makefile tools/flow.mk flow/release.mk flow/config.mk \
	flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/write_def.tcl \
	scripts/stage_stamp.py $(FLOW_SCRIPTS)
STAGE_FILES_place = flow/scan_stitch.tcl flow/dont_use.tcl flow/report_timing.tcl
STAGE_FILES_cts = flow/cts.tcl flow/post_cts.tcl flow/capture_branch.tcl flow/lane_delay.tcl flow/reset_delay.tcl \
	constraints/shift.sdc flow/shift_hold.tcl flow/cts_setup.tcl flow/spares_stage.tcl flow/spares.tcl flow/timing_report.tcl
STAGE_FILES_route = flow/global_route_setup.tcl flow/timing_report.tcl
STAGE_FILES_eco = flow/eco.tcl flow/register_vt.tcl flow/eco_parasitics.tcl flow/eco_shift_select.tcl flow/eco_shift.tcl scripts/gate_liberty.py \
	flow/eco_held.tcl flow/held_route.tcl flow/held_import.tcl scripts/metal_def.py flow/lane_trim_select.tcl flow/lane_trim.mk flow/logic_vt.tcl
STAGE_FILES_gds = flow/final_report.tcl flow/timing_report.tcl
STAGE_TEXT_eco = $(shell $(OPENROAD) -version 2>&1)

STAGE_AFTER_place = $(STAMPS)/floorplan.done
STAGE_AFTER_cts = $(STAMPS)/place.done
STAGE_AFTER_route = $(STAMPS)/cts.done
STAGE_AFTER_eco = $(STAMPS)/route.done
STAGE_AFTER_gds = $(STAMPS)/eco.done

$(STAMPS)/floorplan.inputs: | $(SYNTH_NETLIST)
$(STAMPS)/place.inputs: | $(STAMPS)/floorplan.done
$(STAMPS)/cts.inputs: | $(STAMPS)/place.done
$(STAMPS)/route.inputs: | $(STAMPS)/cts.done
$(STAMPS)/eco.inputs: | $(STAMPS)/route.done
$(STAMPS)/gds.inputs: | $(STAMPS)/eco.done

# Outputs of each stage in the results, logs and reports folders
STAGE_OUTPUTS_floorplan = 1_* 2_*
STAGE_OUTPUTS_place = 3_* scan_chains.txt
STAGE_OUTPUTS_cts = 4_*
STAGE_OUTPUTS_route = 5_1_* 5_2_* 5_3_* 5_global_route.rpt 5_route* 5_timing.log route.guide congestion* *_antennas.log
STAGE_OUTPUTS_eco = 5_4_* 5_5_* 5_6_* 5_7_* 5_8_* lane_trim_*
LAYOUT_STAGES = floorplan place cts route eco gds
FINAL_FOLDERS = $(foreach kind,results logs reports objects,build/flow/$(kind)/asap7/demod/final)

# Remove the outputs and finished stamps of a stage and every later one
stages_from = $(if $(2),$(if $(filter $(1),$(firstword $(2))),$(2),$(call stages_from,$(1),$(wordlist 2,$(words $(2)),$(2)))))
stage_outputs = $(foreach folder,$(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS),$(addprefix $(folder)/,$(STAGE_OUTPUTS_$(1))))
define clear_from
rm -f $(foreach stage,$(call stages_from,$(1),$(LAYOUT_STAGES)),$(STAMPS)/$(stage).done)
rm -rf $(FINAL_FOLDERS) $(foreach stage,$(call stages_from,$(1),$(LAYOUT_STAGES)),$(call stage_outputs,$(stage)))
endef

# Hand the flow an earlier stage's results as they stand, so that it never remakes them on a date
FLOW_KEEP_FLOORPLAN = -o $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb -o $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.sdc
FLOW_KEEP_PLACE = -o $(CURDIR)/$(FLOW_RESULTS)/3_place.odb -o $(CURDIR)/$(FLOW_RESULTS)/3_place.sdc
FLOW_KEEP_CTS = -o $(CURDIR)/$(FLOW_RESULTS)/4_cts.odb -o $(CURDIR)/$(FLOW_RESULTS)/4_cts.sdc

# Synthesis
# The netlist is removed first, so that a failed run cannot leave an older one behind.
SYNTH_STAMP = build/synth/synth.inputs
SYNTH_INPUTS = $(wildcard rtl/*.sv) $(SYNTH_EXTRA_SOURCES) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl flow/release.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): FORCE
	@$(STAGE_STAMP) $@ $(addprefix --file ,$(SYNTH_INPUTS)) --text "$(SYNTH_VERSION)" --text "grade $(SPEED_GRADE)"

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(dir $@)
	rm -f $@
	$(SYNTH_COMMAND) 2>&1 | tee build/synth/synth.log
	test -s $@

# Floorplan, from a copy of the netlist, since the flow is told to take it as old
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(call clear_from,floorplan)
	mkdir -p $(FLOW_RESULTS)
	cp -p constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) floorplan
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
		DEF_ODB=2_floorplan.odb DEF_SDC=2_floorplan.sdc DEF_NAME=2_floorplan
	cp $< $@

place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(call clear_from,place)
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) $(FLOW_KEEP_FLOORPLAN) place
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) $(FLOW_KEEP_FLOORPLAN) place_repair_timing
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
		DEF_ODB=3_6_place_repair_timing.odb DEF_SDC=3_place.sdc DEF_NAME=3_place
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		TIMING_ODB=3_6_place_repair_timing.odb TIMING_SDC=3_place.sdc
	cp $< $@

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_place.def

clean:
	rm -rf build/synth build/flow build/views build/equivalence

# Timing, clock and supply summary of a stage
TIMING_REPORT = $(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl

# Clock trees, from the repaired placement, then hold of mode shift and setup of mode func
# The flow's clock tree step reads 3_place.odb, which is the placement before
# the post-placement repair, so the repaired database takes its place. The shift
# hold and func setup steps rewrite 4_cts.odb in place, so they must never run
# twice on one tree: the stage always starts from a removed 4_cts.odb.
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(call clear_from,cts)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) $(FLOW_KEEP_PLACE) cts
	cp constraints/shift.sdc $(FLOW_RESULTS)/4_shift.sdc
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/cts_setup.tcl RUN_LOG_NAME_STEM=4_3_cts_setup
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/spares_stage.tcl RUN_LOG_NAME_STEM=4_4_spares \
		SPARE_REPORT=$(CURDIR)/$(FLOW_REPORTS)/4_4_spares.rpt
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=4_timing TIMING_STAGE=4_cts \
		TIMING_ODB=4_cts.odb TIMING_SDC=4_cts.sdc TIMING_PARASITICS=placement
	cp $< $@

# Global route with repair, then detailed route and filler cells
route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(call clear_from,route)
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) $(FLOW_KEEP_CTS) grt
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=5_1_timing TIMING_STAGE=5_1_grt \
		TIMING_ODB=5_1_grt.odb TIMING_SDC=5_1_grt.sdc TIMING_PARASITICS=global_routing
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) $(FLOW_KEEP_CTS) route
	$(TIMING_REPORT) RUN_LOG_NAME_STEM=5_timing TIMING_STAGE=5_route \
		TIMING_ODB=5_route.odb TIMING_SDC=5_route.sdc TIMING_PARASITICS=extracted
	cp $< $@

# Timing ECO on the routed database, then hold of mode shift with its port paths, twice
# The shift step's endpoints are timed in OpenROAD, with its extraction and with Liberty
# whose clock gates pass the clock in mode shift, as sign-off does (scripts/gate_liberty.py).
# Before flow release 1.7 the shift step routes every signal net again, which moved one
# scan_in path under the margin in run S15, so a second round times the rerouted layout.
# From 1.7 each step routes only the nets that it changed (ECO_HELD_NETS), and leaves the
# list of them, which sends the make to held-route.
ECO_LIBERTY = build/eco_liberty
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(call clear_from,eco)
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/lane_trim_select.tcl RUN_LOG_NAME_STEM=5_4_lane_trim_ss CORNERS=slow
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/lane_trim_select.tcl RUN_LOG_NAME_STEM=5_4_lane_trim_ff CORNERS=fast
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/lane_trim_select.tcl RUN_LOG_NAME_STEM=5_4_lane_trim_select \
		LANE_TRIM_STEP=select
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ -f $(FLOW_RESULTS)/5_4_changed_nets.txt ]; then \
		$(MAKE) --no-print-directory held-route HELD_STEM=5_4 && \
		$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_finish \
			ECO_STEP=finish; \
	fi
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_5_eco_parasitics \
		OPENROAD_EXE=$(OPENROAD)
	fast="$$(python3 scripts/gate_liberty.py --corner FF --out $(ECO_LIBERTY))" || exit 1; \
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_select.tcl RUN_LOG_NAME_STEM=5_5_eco_shift_select \
		OPENROAD_EXE=$(OPENROAD) CORNERS=fast "FAST_LIB_FILES=$$fast"
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_6_eco_shift HELD_STEM=5_6
	if [ -f $(FLOW_RESULTS)/5_6_changed_nets.txt ]; then $(MAKE) --no-print-directory held-route HELD_STEM=5_6; fi
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_7_eco_parasitics \
		OPENROAD_EXE=$(OPENROAD)
	fast="$$(python3 scripts/gate_liberty.py --corner FF --out $(ECO_LIBERTY))" || exit 1; \
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_select.tcl RUN_LOG_NAME_STEM=5_7_eco_shift_select \
		OPENROAD_EXE=$(OPENROAD) CORNERS=fast "FAST_LIB_FILES=$$fast"
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_8_eco_shift HELD_STEM=5_8
	if [ -f $(FLOW_RESULTS)/5_8_changed_nets.txt ]; then $(MAKE) --no-print-directory held-route HELD_STEM=5_8; fi
	cp $< $@

# Route the changed nets of one held-net ECO step with every other net held, splice them
# into its patched layout, and make that the ECO's database
HELD_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HELD_FILES = $(FLOW_RESULTS)/$(HELD_STEM)
HELD_REPORTS = $(FLOW_REPORTS)/$(HELD_STEM)
# A fault against a held wire adds that net to the nets to route, for at most three more rounds
HELD_ROUNDS = 1 2 3 4

held-route:
	@test -n "$(HELD_STEM)" || { echo "held-route needs HELD_STEM"; exit 1; }
	@echo "Held ECO $(HELD_STEM): $$(grep -c . $(HELD_FILES)_changed_nets.txt) nets to route again"
	cp $(HELD_FILES)_changed_nets.txt $(HELD_FILES)_route_nets.txt
	if grep -q . $(HELD_FILES)_route_nets.txt; then \
		faults=1; \
		for round in $(HELD_ROUNDS); do \
			python3 scripts/metal_def.py scratch --patched $(HELD_FILES)_patched.def --nets $(HELD_FILES)_route_nets.txt \
				--tech-lef $(HELD_TECH_LEF) --out $(HELD_FILES)_scratch.def || exit 1; \
			$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/held_route.tcl RUN_LOG_NAME_STEM=$(HELD_STEM)_held_route \
				HELD_STEM=$(HELD_STEM) HELD_ROUND=$$round HELD_SCRATCH_DEF=$(abspath $(HELD_FILES)_scratch.def) || exit 1; \
			faults=$$(cat $(HELD_FILES)_faults.txt); \
			if [ "$$faults" = 0 ]; then break; fi; \
			python3 scripts/metal_def.py widen --drc $(HELD_REPORTS)_drc.rpt --nets $(HELD_FILES)_route_nets.txt \
				--out $(HELD_FILES)_route_nets.txt || exit 1; \
		done; \
		if [ "$$faults" != 0 ]; then echo "FAIL held ECO $(HELD_STEM): $$faults rule faults after the last round"; exit 1; fi; \
		python3 scripts/metal_def.py splice --allow-high --patched $(HELD_FILES)_patched.def \
			--nets $(HELD_FILES)_route_nets.txt --routed $(HELD_FILES)_routed.def --out $(HELD_FILES)_spliced.def; \
	else \
		cp $(HELD_FILES)_patched.def $(HELD_FILES)_spliced.def; \
	fi
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/held_import.tcl RUN_LOG_NAME_STEM=$(HELD_STEM)_held_import \
		HELD_SPLICED_DEF=$(abspath $(HELD_FILES)_spliced.def) HELD_KEEP=$(abspath $(HELD_FILES)_keep.txt) HELD_ODB=5_4_eco.odb

# The scan checks read the final DEF, so build the layout before them
$(SCAN_DEF): $(if $(BUILD_LAYOUT),$(STAMPS)/gds.done) ;

# Final database, DEF, netlist and GDS, from the ECO's database
FINAL_RESULTS = build/flow/results/asap7/demod/final
FINAL_MAKE = $(FLOW_MAKE) FLOW_VARIANT=final

gds: $(STAMPS)/gds.done

$(STAMPS)/gds.done: $(STAMPS)/gds.inputs
	$(call clear_from,gds)
	mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FINAL_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FINAL_RESULTS)/5_route.sdc
	$(FINAL_MAKE) do-finish
	$(FINAL_MAKE) do-gds
	test -s $(FINAL_RESULTS)/6_final.gds
	$(FINAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final \
		TIMING_ODB=6_final.odb TIMING_SDC=6_final.sdc TIMING_PARASITICS=extracted
	cp $< $@

# Hand-off views, from a fresh flow run or from the final layout as it stands
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same file.
VIEWS = build/views
VIEWS_CORNERS = ss:slow tt:typical ff:fast
VIEWS_RUN = $(FINAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS) ABSTRACT_CORNER=ss VIEWS_SUPPLY_LAYER=M9 \
	NUM_CORES=$(VIEWS_THREADS)
# Each corner is timed with Liberty whose clock gates pass the clock in mode shift (scripts/gate_liberty.py)
VIEWS_LIBERTY = build/views_liberty
VIEWS_THREADS ?= 2
OPENROAD ?= $(shell command -v openroad)
LAYOUT_RUN ?= B2

views: $(BUILD_LAYOUT)
	$(MAKE) --no-print-directory views-write

# The views of every grade go when the layout has changed, and the grade's own always.
VIEWS_GRADE = $(VIEWS)/$(SPEED_GRADE)

views-write:
	@echo "Views of grade $(SPEED_GRADE) into $(VIEWS_GRADE), and the layout's own into $(VIEWS)"
	cmp -s $(FINAL_RESULTS)/6_final.def $(VIEWS)/demod.def || rm -rf $(VIEWS)
	rm -rf $(VIEWS_GRADE) $(VIEWS)/*.sdc $(VIEWS)/*.lib
	mkdir -p $(VIEWS_GRADE)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/demod.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/demod.v
	cp $(FINAL_RESULTS)/6_final.def $(VIEWS)/demod.def
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_parasitics VIEWS_STEP=parasitics VIEWS_CORNER=ss OPENROAD_EXE=$(OPENROAD)
	for pair in $(VIEWS_CORNERS); do \
		corner=$${pair%%:*}; flow_corner=$${pair##*:}; \
		test $$corner = ss || cp $(VIEWS)/demod_ss.spef $(VIEWS)/demod_$$corner.spef || exit 1; \
		libraries="$$(python3 scripts/gate_liberty.py --corner $$(echo $$corner | tr a-z A-Z) --out $(VIEWS_LIBERTY))" || exit 1; \
		libraries_variable=$$(echo $$flow_corner | tr a-z A-Z)_LIB_FILES; \
		for mode in func shift; do \
			$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$(SPEED_GRADE)_$${mode}_$$corner VIEWS_STEP=constraints VIEWS_MODE=$$mode \
				VIEWS_SDC=$(CURDIR)/constraints/$$mode.sdc VIEWS_CORNER=$$corner CORNERS=$$flow_corner \
				"$$libraries_variable=$$libraries" OPENROAD_EXE=$(OPENROAD) || exit 1; \
		done; \
		$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$(SPEED_GRADE)_model_$$corner VIEWS_STEP=model \
			VIEWS_CORNER=$$corner CORNERS=$$flow_corner "$$libraries_variable=$$libraries" || exit 1; \
	done
	ls -l $(VIEWS) $(VIEWS_GRADE)

# Read every view of grade SPEED_GRADE back with the open tools and compare the slack with sign-off's
# VIEWS_SIGNOFF names the report.json of a sign-off slack run of that grade on the same layout.
VIEWS_SIGNOFF ?= build/signoff/$(SIGNOFF_CONFIG)/report.json
VIEWS_LAYOUT ?= $(FINAL_RESULTS)/6_final.def

views-check:
	python3 scripts/check_views.py --views $(VIEWS) --grade $(SPEED_GRADE) --signoff $(VIEWS_SIGNOFF) \
		--out build/views_check/$(SPEED_GRADE) --threads $(VIEWS_THREADS) --layout $(VIEWS_LAYOUT)

# Per-lane capture report of the final layout, one corner a session, at grade SPEED_GRADE
CAPTURE_RUN ?=
CAPTURE_REPORT = doc/capture_report$(GRADE_SUFFIX).rst

capture-report: MEASURE_DESIGN = $(FINAL_RESULTS)/6_final.odb
capture-report: MEASURE_SPEF = $(FINAL_RESULTS)/6_final.spef
capture-report: MEASURE_OUT = build/capture/$(SPEED_GRADE)
capture-report: MEASURE_THREADS = 2
capture-report:
	@test -n "$(CAPTURE_RUN)" || { echo "Name this run: make capture-report CAPTURE_RUN=..."; exit 1; }
	@echo "Capture report of grade $(SPEED_GRADE) into $(CAPTURE_REPORT)"
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=capture_ss_$(SPEED_GRADE) MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=capture_ff_$(SPEED_GRADE) MEASURE_CORNER=ff
	$(MEASURE_REPORT) capture --report $(CAPTURE_REPORT) --grade $(SPEED_GRADE) --layout-run $(LAYOUT_RUN) \
		--run $(CAPTURE_RUN)

# Capture report of MEASURE_DESIGN into MEASURE_OUT, with its document at CAPTURE_DOCUMENT
CAPTURE_STEM ?= capture
CAPTURE_DOCUMENT ?=

capture-measure: MEASURE_SPEF = $(FINAL_RESULTS)/6_final.spef
capture-measure: MEASURE_THREADS = 2
capture-measure:
	@test -n "$(CAPTURE_DOCUMENT)" || { echo "capture-measure needs CAPTURE_DOCUMENT"; exit 1; }
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=$(CAPTURE_STEM)_ss MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=$(CAPTURE_STEM)_ff MEASURE_CORNER=ff
	$(MEASURE_REPORT) capture --report $(CAPTURE_DOCUMENT) --grade $(SPEED_GRADE) --layout-run $(LAYOUT_RUN) \
		--run $(or $(CAPTURE_RUN),broken)

# Capture report on a copy of the final layout without one lane's delay cell
# The copy is timed with the final layout's own parasitics, so the edited net loses its
# annotation and the figures only show that the report fails. The untouched layout is measured
# first and must pass, so that the failure comes from the removal alone. Neither the final
# database nor doc/capture_report.rst is written.
CAPTURE_BAD = build/capture_bad
CAPTURE_BAD_LANE ?= adc_a_data[3]
CAPTURE_BAD_DESIGN = $(CAPTURE_BAD)/lane_removed.odb
CAPTURE_BAD_KEEP = $(FINAL_RESULTS)/6_final.odb doc/capture_report.rst

capture-report-broken:
	@test -s $(FINAL_RESULTS)/6_final.odb -a -s $(FINAL_RESULTS)/6_final.spef \
		|| { echo "FAIL capture-report-broken: no final database and parasitics in $(FINAL_RESULTS)"; exit 1; }
	@rm -rf $(CAPTURE_BAD)
	@mkdir -p $(CAPTURE_BAD)/intact $(CAPTURE_BAD)/broken
	@sha256sum $(CAPTURE_BAD_KEEP) > $(CAPTURE_BAD)/kept.sha256
	@start=$$(date +%s); \
	echo "capture report broken: grade $(SPEED_GRADE), untouched layout $(FINAL_RESULTS)/6_final.odb"; \
	$(MAKE) --no-print-directory capture-measure MEASURE_DESIGN=$(FINAL_RESULTS)/6_final.odb \
		MEASURE_OUT=$(CAPTURE_BAD)/intact CAPTURE_STEM=capture_bad_intact \
		CAPTURE_DOCUMENT=$(CAPTURE_BAD)/intact/capture_document.rst > $(CAPTURE_BAD)/intact.log 2>&1 \
		|| { tail -n 5 $(CAPTURE_BAD)/intact.log; echo "FAIL capture-report-broken: the untouched layout fails"; exit 1; }; \
	echo "capture report broken: untouched layout passes, $$(grep -m 1 '^SUMMARY capture' $(CAPTURE_BAD)/intact.log)"; \
	echo "capture report broken: removing the delay cell of $(CAPTURE_BAD_LANE) into $(CAPTURE_BAD_DESIGN)"; \
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/scripts/break_lane_delay.tcl RUN_LOG_NAME_STEM=capture_bad_break \
		BREAK_DESIGN_IN=$(abspath $(FINAL_RESULTS)/6_final.odb) BREAK_LANE='$(CAPTURE_BAD_LANE)' \
		BREAK_DESIGN_OUT=$(abspath $(CAPTURE_BAD_DESIGN)) > $(CAPTURE_BAD)/break.log 2>&1 \
		|| { tail -n 5 $(CAPTURE_BAD)/break.log; echo "FAIL capture-report-broken: the delay cell was not removed"; exit 1; }; \
	grep -E '^(Lane delay cell|Lifted|Moved)' $(CAPTURE_BAD)/break.log | sed 's/^/  /'; \
	echo "capture report broken: measuring the copy with the unchanged parasitics"; \
	status=0; \
	$(MAKE) --no-print-directory capture-measure MEASURE_DESIGN=$(CAPTURE_BAD_DESIGN) \
		MEASURE_OUT=$(CAPTURE_BAD)/broken CAPTURE_STEM=capture_bad_broken \
		CAPTURE_DOCUMENT=$(CAPTURE_BAD)/broken/capture_document.rst > $(CAPTURE_BAD)/broken.log 2>&1 || status=$$?; \
	lane='$(CAPTURE_BAD_LANE)'; \
	grep -F "FAIL  capture $$lane " $(CAPTURE_BAD)/broken.log | sed 's/^/  /'; \
	grep -m 1 '^SUMMARY capture' $(CAPTURE_BAD)/broken.log | sed 's/^/  /'; \
	lane_misses=$$(grep -F "FAIL  capture $$lane " $(CAPTURE_BAD)/broken.log | awk ' \
		match($$0, /mismatch [-+0-9.]+ ps/) { value = substr($$0, RSTART + 9, RLENGTH - 12) + 0; \
			match($$0, /within \+-[0-9.]+ ps/); limit = substr($$0, RSTART + 9, RLENGTH - 12) + 0; \
			if (value > limit || value < -limit) count++ } END { print count + 0 }'); \
	other=$$(grep -E '^FAIL  capture' $(CAPTURE_BAD)/broken.log | grep -cvF "FAIL  capture $$lane "); \
	failed=0; \
	if [ $$status -eq 0 ]; then \
		echo "capture report broken: the report passed on the copy"; failed=1; \
	elif ! grep -q '^SUMMARY capture' $(CAPTURE_BAD)/broken.log; then \
		tail -n 5 $(CAPTURE_BAD)/broken.log; echo "capture report broken: the report stopped before judging the lanes"; failed=1; \
	elif [ "$$lane_misses" -eq 0 ]; then \
		echo "capture report broken: no row of $$lane is out of its mismatch budget"; failed=1; \
	elif [ "$$other" -ne 0 ]; then \
		grep -E '^FAIL  capture' $(CAPTURE_BAD)/broken.log | grep -vF "FAIL  capture $$lane " | head -n 4; \
		echo "capture report broken: $$other failures besides $$lane"; failed=1; \
	fi; \
	if ! sha256sum --quiet -c $(CAPTURE_BAD)/kept.sha256; then \
		echo "capture report broken: the final database or doc/capture_report.rst changed"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
		echo "PASS capture-report-broken ($$(( $$(date +%s) - start )) s): the report fails (make exit $$status) with $$lane_misses rows of $$lane out of their mismatch budget"; \
	else \
		echo "FAIL capture-report-broken ($$(( $$(date +%s) - start )) s), see $(CAPTURE_BAD)/broken.log"; exit 1; \
	fi

# Interface sheet of the final layout, on the clock measurement's tables, at grade SPEED_GRADE
INTERFACE_RUN ?=

interface-sheet: MEASURE_DESIGN = $(FINAL_RESULTS)/6_final.odb
interface-sheet: MEASURE_SPEF = $(FINAL_RESULTS)/6_final.spef
interface-sheet: MEASURE_OUT = build/interface/$(SPEED_GRADE)
interface-sheet: MEASURE_THREADS = 2
interface-sheet: MEASURE_RUNS = --layout-run $(LAYOUT_RUN) --run $(INTERFACE_RUN)
interface-sheet:
	@test -n "$(INTERFACE_RUN)" || { echo "Name this run: make interface-sheet INTERFACE_RUN=..."; exit 1; }
	@echo "Interface sheet of grade $(SPEED_GRADE) into $(MEASURE_SHEET)"
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_clocks.tcl RUN_LOG_NAME_STEM=interface_clocks_ss_$(SPEED_GRADE) \
		MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_clocks.tcl RUN_LOG_NAME_STEM=interface_clocks_ff_$(SPEED_GRADE) \
		MEASURE_CORNER=ff
	$(MAKE) --no-print-directory measure-interface MEASURE_DESIGN=$(MEASURE_DESIGN) MEASURE_SPEF=$(MEASURE_SPEF) \
		MEASURE_OUT=$(MEASURE_OUT) MEASURE_RUNS="$(MEASURE_RUNS)" MEASURE_THREADS=2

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

# Spare clusters on a copy of a routed database, checked for legal placement and drawn
# SPARES_START names the database; its constraints lie beside it.
SPARES_START ?= $(FINAL_RESULTS)/6_final.odb
SPARES_WORK = build/spares
SPARES_RESULTS = $(SPARES_WORK)/results/asap7/demod/spares

spares-test:
	rm -rf $(SPARES_WORK)
	mkdir -p $(SPARES_RESULTS)
	cp $(SPARES_START) $(SPARES_RESULTS)/6_final.odb
	cp $(SPARES_START:.odb=.sdc) $(SPARES_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=spares WORK_HOME=$(CURDIR)/$(SPARES_WORK) run RUN_SCRIPT=$(CURDIR)/scripts/spares_test.tcl \
		RUN_LOG_NAME_STEM=spares_test
	grep -q "^SPARES TEST PASS" $(SPARES_WORK)/logs/asap7/demod/spares/spares_test.log
	python3 scripts/placement_map.py $(SPARES_RESULTS)/6_spares.def $(SPARES_WORK)/spares.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef --mark spare_ --width 900

# Picture of the routed design for the README
# Static IR drop maps of both rails, from a sign-off run's IR folder
IR_FOLDER ?= build/signoff/demod/ir

ir-map:
	python3 scripts/ir_map.py $(IR_FOLDER)/VDD.voltage.csv doc/images/ir_vdd.png --rail VDD
	python3 scripts/ir_map.py $(IR_FOLDER)/VSS.voltage.csv doc/images/ir_vss.png --rail VSS

LAYOUT_PICTURE ?= doc/images/layout.png

layout-picture:
	python3 scripts/layout_picture.py $(FINAL_RESULTS)/6_final.gds $(LAYOUT_PICTURE) \
		$(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,--macro-lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Fresh build, the whole sign-off runs of every configuration and the project's own checks,
# ending in one line of results; SIGNOFF_RUN=NAME names the run
signoff:
	bash scripts/signoff_all.sh

# Sequential equivalence of surviving mutants against the RTL, each with a mutant of its unit that must come out different
PROVE_MUTANTS ?= 102 102-capture 110 110-registers

prove-mutants:
	python3 scripts/prove_mutant.py $(PROVE_MUTANTS)
