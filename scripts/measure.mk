# Project measurements

MEASURE_DESIGN ?= $(FLOW_RESULTS)/4_cts.odb
MEASURE_SDC ?= constraints/func.sdc
MEASURE_SPEF ?=
MEASURE_OUT ?= build/measure

# Documents of the 1.40 GHz grade keep their names, and those of another grade carry it. The
# sheet of another grade is written whole from the 1.40 GHz one, whose text it shares.
GRADE_SUFFIX = $(if $(filter 1400,$(SPEED_GRADE)),,_$(SPEED_GRADE))
MEASURE_SHEET ?= doc/interface_sheet$(GRADE_SUFFIX).rst
MEASURE_GRADE = --grade $(SPEED_GRADE) $(if $(GRADE_SUFFIX),--template doc/interface_sheet.rst)
MEASURE_RUNS ?=
MEASURE_THREADS ?= 4

MEASURE_RUN = $(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run NUM_CORES=$(MEASURE_THREADS) MEASURE_DESIGN=$(abspath $(MEASURE_DESIGN)) \
	MEASURE_SDC=$(abspath $(MEASURE_SDC)) MEASURE_SPEF=$(if $(MEASURE_SPEF),$(abspath $(MEASURE_SPEF))) \
	MEASURE_OUT=$(abspath $(MEASURE_OUT))
MEASURE_REPORT = python3 scripts/measure_report.py --folder $(MEASURE_OUT)

.PHONY: measure measure-capture measure-gray measure-clocks measure-interface measure-cells measure-vt

measure: measure-capture measure-gray measure-clocks measure-interface measure-cells measure-vt

measure-capture:
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=measure_capture_ss MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=measure_capture_ff MEASURE_CORNER=ff
	$(MEASURE_REPORT) capture --grade $(SPEED_GRADE)

measure-gray:
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_gray.tcl RUN_LOG_NAME_STEM=measure_gray_ss MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_gray.tcl RUN_LOG_NAME_STEM=measure_gray_ff MEASURE_CORNER=ff
	$(MEASURE_REPORT) gray

measure-clocks:
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_clocks.tcl RUN_LOG_NAME_STEM=measure_clocks_ss MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_clocks.tcl RUN_LOG_NAME_STEM=measure_clocks_ff MEASURE_CORNER=ff
	$(MEASURE_REPORT) clocks

measure-interface:
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_interface.tcl RUN_LOG_NAME_STEM=measure_interface_func_ss \
		MEASURE_CORNER=ss MEASURE_MODE=func
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_interface.tcl RUN_LOG_NAME_STEM=measure_interface_func_ff \
		MEASURE_CORNER=ff MEASURE_MODE=func
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_interface.tcl RUN_LOG_NAME_STEM=measure_interface_shift_ss \
		MEASURE_CORNER=ss MEASURE_MODE=shift MEASURE_SDC=$(abspath constraints/shift.sdc)
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_interface.tcl RUN_LOG_NAME_STEM=measure_interface_shift_ff \
		MEASURE_CORNER=ff MEASURE_MODE=shift MEASURE_SDC=$(abspath constraints/shift.sdc)
	$(MEASURE_REPORT) interface --sheet $(MEASURE_SHEET) $(MEASURE_GRADE) $(MEASURE_RUNS)

measure-cells:
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_cells.tcl RUN_LOG_NAME_STEM=measure_cells
	$(MEASURE_REPORT) cells

measure-vt:
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_vt.tcl RUN_LOG_NAME_STEM=measure_vt
	$(MEASURE_REPORT) vt

# Static IR drop of both rails at the workload's power, with each macro at IR_MACRO_MW
# IR_MACRO_MW=listed charges each macro its listed power plus macro_mw, as the sign-off command does.
# The limits are those of grade SPEED_GRADE, and IR_POWER should be that grade's power table.
IR_DESIGN ?= $(FINAL_RESULTS)/6_final.odb
IR_POWER ?= build/signoff/$(SIGNOFF_CONFIG)/power/instances.tsv
IR_MACRO_MW ?= 4.0
IR_SOURCE_UM ?=
IR_SUPPLY_V ?= 0.7
IR_SOURCES ?= signoff/power.toml
IR_LIMITS ?= signoff/$(SIGNOFF_CONFIG).limits.toml
IR_OUT ?= build/ir_check/$(SPEED_GRADE)

.PHONY: ir-check

ir-check:
	@echo "Static drop of grade $(SPEED_GRADE), limits $(IR_LIMITS), power $(IR_POWER)"
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run NUM_CORES=$(MEASURE_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/ir_check.tcl \
		RUN_LOG_NAME_STEM=ir_check_$(SPEED_GRADE) IR_DESIGN=$(abspath $(IR_DESIGN)) IR_POWER=$(abspath $(IR_POWER)) \
		IR_SOURCES=$(abspath $(IR_SOURCES)) IR_LIMITS=$(abspath $(IR_LIMITS)) \
		IR_MACRO_MW=$(IR_MACRO_MW) IR_SOURCE_UM=$(IR_SOURCE_UM) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_OUT=$(abspath $(IR_OUT))

# Hold cells by stage, mode, corner and path class, into the hold cell record
# HOLD_FLOW names the flow folder of the layout to measure, which is only read. The shift hold
# repair runs again on a copy of its clock tree database, since the flow keeps no database
# between it and the func setup repair that follows it. The repair settings are resolved by the
# flow itself, so a layout of release 1.3's flow needs FLOW_RELEASE=1.3 on the command line.
HOLD_FLOW ?= build/flow
HOLD_RUN ?=
HOLD_LAYOUT_RUN ?= $(HOLD_RUN)
HOLD_OUT = build/hold
HOLD_SETTINGS = FLOW_RELEASE PLACE_REPAIR_HOLD HOLD_SLACK_MARGIN HOLD_REPAIR_MISSED_ONLY SHIFT_HOLD_MARGIN \
	SHIFT_HOLD_PORTS FLOW_SPARES ECO_HOLD_MARGIN REGISTER_VT_RECOVERY SHIFT_ECO_HOLD_MARGIN
HOLD_TABLE = python3 scripts/hold_table.py --settings $(HOLD_OUT)/settings.txt --stamps $(HOLD_FLOW)/stamps
HOLD_RESULTS = $(HOLD_FLOW)/results/asap7/demod
HOLD_STAGES = place:base/3_6_place_repair_timing.odb post_cts:base/4_1_cts.odb cts_setup:base/4_cts.odb \
	grt:base/5_1_grt.odb eco:base/5_4_eco.odb final:final/6_final.odb
HOLD_SPEF ?= $(HOLD_RESULTS)/final/6_final.spef
HOLD_LIBERTY = build/hold_liberty

.PHONY: hold-cells

hold-cells: MEASURE_OUT = $(HOLD_OUT)
hold-cells: MEASURE_THREADS = 4
hold-cells:
	@test -n "$(HOLD_RUN)" || { echo "Name this run: make hold-cells HOLD_RUN=..."; exit 1; }
	rm -rf $(HOLD_OUT)
	mkdir -p $(HOLD_OUT)/shift_hold
	$(FLOW_MAKE) $(addprefix print-,$(HOLD_SETTINGS)) > $(HOLD_OUT)/settings.txt
	$(HOLD_TABLE) --settings-only
	for entry in $(HOLD_STAGES); do \
		$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_stages.tcl RUN_LOG_NAME_STEM=hold_stage_$${entry%%:*} \
			HOLD_STAGE=$${entry%%:*} MEASURE_DESIGN=$(abspath $(HOLD_RESULTS))/$${entry#*:} || exit 1; \
	done
	cp $(HOLD_RESULTS)/base/4_1_cts.odb $(HOLD_OUT)/shift_hold/4_cts.odb
	cp $(HOLD_RESULTS)/base/4_shift.sdc $(HOLD_OUT)/shift_hold/4_shift.sdc
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=hold_shift_hold \
		RESULTS_DIR=$(abspath $(HOLD_OUT))/shift_hold
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_stages.tcl RUN_LOG_NAME_STEM=hold_stage_shift_hold \
		HOLD_STAGE=shift_hold MEASURE_DESIGN=$(abspath $(HOLD_OUT))/shift_hold/4_cts.odb
	for mode in func shift; do \
		for corner in ss ff; do \
			libraries="$$(python3 scripts/gate_liberty.py --corner $$(echo $$corner | tr a-z A-Z) --out $(HOLD_LIBERTY))" \
				|| exit 1; \
			variable=$$(test $$corner = ss && echo SLOW_LIB_FILES || echo FAST_LIB_FILES); \
			$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_paths.tcl RUN_LOG_NAME_STEM=hold_paths_$${mode}_$$corner \
				MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_SDC=$(CURDIR)/constraints/$$mode.sdc \
				MEASURE_DESIGN=$(abspath $(HOLD_RESULTS))/final/6_final.def \
				MEASURE_SPEF=$(abspath $(HOLD_SPEF)) \
				"$$variable=$$libraries" OPENROAD_EXE=$(OPENROAD) || exit 1; \
		done; \
	done
	$(HOLD_TABLE) --folder $(HOLD_OUT) --logs $(HOLD_FLOW)/logs/asap7/demod/base \
		--record runs/hold_cells.rst --run $(HOLD_RUN) --layout-run $(HOLD_LAYOUT_RUN) --spef $(HOLD_SPEF)

# Lead, slew and hold of every SRAM clock pin of the final layout, one corner a session
# The arrivals do not depend on the grade, but hold and the constraints are read at SPEED_GRADE.
MACRO_CLOCKS_RUN ?=
MACRO_CLOCKS_OUT = build/macro_clocks/$(SPEED_GRADE)
MACRO_CLOCKS_RECORD ?= runs/macro_clocks_$(SPEED_GRADE).rst
MACRO_CLOCK_INSTANCES ?= *
MACRO_CLOCKS_REPORT = $(MEASURE_REPORT) macros --grade $(SPEED_GRADE)

.PHONY: macro-clocks macro-clocks-broken

macro-clocks: MEASURE_DESIGN = $(FINAL_RESULTS)/6_final.odb
macro-clocks: MEASURE_SPEF = $(FINAL_RESULTS)/6_final.spef
macro-clocks: MEASURE_OUT = $(MACRO_CLOCKS_OUT)
macro-clocks: MEASURE_THREADS = 4
macro-clocks:
	@test -n "$(MACRO_CLOCKS_RUN)" || { echo "Name this run: make macro-clocks MACRO_CLOCKS_RUN=..."; exit 1; }
	rm -rf $(MACRO_CLOCKS_OUT)
	for corner in ss tt ff; do \
		$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_macro_clocks.tcl RUN_LOG_NAME_STEM=macro_clocks_$(SPEED_GRADE)_$$corner \
			MEASURE_CORNER=$$corner MACRO_CLOCK_INSTANCES='$(MACRO_CLOCK_INSTANCES)' || exit 1; \
	done
	$(MACRO_CLOCKS_REPORT) --record $(MACRO_CLOCKS_RECORD) --layout $(MEASURE_DESIGN) \
		--layout-run $(LAYOUT_RUN) --run $(MACRO_CLOCKS_RUN)

# The report on the measured tables, with one macro's row cut from the FF table, must stop
# on that macro and write no record.
MACRO_CLOCKS_BROKEN = build/macro_clocks/broken
MACRO_CLOCKS_CUT = u_stitcher.u_chain_a.u_delay.u_regfile.u_macro,rclk

macro-clocks-broken:
	@test -s $(MACRO_CLOCKS_OUT)/macro_clocks_ff.csv || { echo "FAIL macro-clocks-broken: run make macro-clocks first"; exit 1; }
	@rm -rf $(MACRO_CLOCKS_BROKEN)
	@cp -r $(MACRO_CLOCKS_OUT) $(MACRO_CLOCKS_BROKEN)
	@grep -vF ',$(MACRO_CLOCKS_CUT),' $(MACRO_CLOCKS_OUT)/macro_clocks_ff.csv > $(MACRO_CLOCKS_BROKEN)/macro_clocks_ff.csv
	@echo "macro clocks broken: $(MACRO_CLOCKS_BROKEN)/macro_clocks_ff.csv without the row of $(MACRO_CLOCKS_CUT)"
	@cmp -s $(MACRO_CLOCKS_OUT)/macro_clocks_ff.csv $(MACRO_CLOCKS_BROKEN)/macro_clocks_ff.csv \
		&& { echo "FAIL macro-clocks-broken: no row of $(MACRO_CLOCKS_CUT) to cut"; exit 1; }; \
	status=0; \
	python3 scripts/measure_report.py macros --folder $(MACRO_CLOCKS_BROKEN) --grade $(SPEED_GRADE) \
		--record $(MACRO_CLOCKS_BROKEN)/record.rst --layout broken --layout-run broken --run broken \
		> $(MACRO_CLOCKS_BROKEN)/report.log 2>&1 || status=$$?; \
	expected="FAIL  macros: no figures for $$(echo '$(MACRO_CLOCKS_CUT)' | tr , /) ff"; \
	if [ $$status -ne 0 ] && grep -qF -- "$$expected" $(MACRO_CLOCKS_BROKEN)/report.log \
		&& [ ! -e $(MACRO_CLOCKS_BROKEN)/record.rst ]; then \
		echo "PASS macro-clocks-broken: the report stops (exit $$status): $$(grep -F -- "$$expected" $(MACRO_CLOCKS_BROKEN)/report.log)"; \
	else \
		tail -n 3 $(MACRO_CLOCKS_BROKEN)/report.log; \
		echo "FAIL macro-clocks-broken: the report did not stop on the missing row (exit $$status)"; exit 1; \
	fi
