# Lane trim trials on a copy of the final layout

include flow/lane_trim.mk

# The chains are chosen on the timing of LANE_TRIM_DESIGN with LANE_TRIM_SPEF, the final layout
# by default, and the swaps go into a copy of the final layout. LANE_TRIM_REROUTE=1 routes the
# moved cells' nets and the port nets again and extracts the copy afresh; otherwise the copy is
# timed with the final layout's own parasitics.
LANE_TRIM_RUN ?=
LANE_TRIM_OUT = build/lane_trim/$(LANE_TRIM_RUN)
LANE_TRIM_DESIGN ?= $(FINAL_RESULTS)/6_final.odb
LANE_TRIM_SPEF ?= $(FINAL_RESULTS)/6_final.spef
LANE_TRIM_REROUTE ?= 0
LANE_TRIM_THREADS ?= 2

LANE_TRIM_SELECT = $(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run NUM_CORES=$(LANE_TRIM_THREADS) \
	RUN_SCRIPT=$(CURDIR)/flow/lane_trim_select.tcl LANE_TRIM_DIR=$(abspath $(LANE_TRIM_OUT)) \
	LANE_TRIM_DESIGN=$(abspath $(LANE_TRIM_DESIGN)) LANE_TRIM_SPEF=$(abspath $(LANE_TRIM_SPEF))
LANE_TRIM_COPY = $(LANE_TRIM_OUT)/6_final_trim.odb
LANE_TRIM_COPY_SPEF = $(if $(filter 1,$(LANE_TRIM_REROUTE)),$(LANE_TRIM_OUT)/6_final_trim.spef,$(FINAL_RESULTS)/6_final.spef)

.PHONY: lane-trim-trial

lane-trim-trial: MEASURE_DESIGN = $(LANE_TRIM_COPY)
lane-trim-trial: MEASURE_SPEF = $(LANE_TRIM_COPY_SPEF)
lane-trim-trial: MEASURE_OUT = $(LANE_TRIM_OUT)
lane-trim-trial: MEASURE_THREADS = $(LANE_TRIM_THREADS)
lane-trim-trial:
	@test -n "$(LANE_TRIM_RUN)" || { echo "Name this run: make -f Makefile -f scripts/lane_trim.mk lane-trim-trial LANE_TRIM_RUN=..."; exit 1; }
	rm -rf $(LANE_TRIM_OUT)
	mkdir -p $(LANE_TRIM_OUT)
	$(LANE_TRIM_SELECT) RUN_LOG_NAME_STEM=lane_trim_$(LANE_TRIM_RUN)_ss CORNERS=slow
	$(LANE_TRIM_SELECT) RUN_LOG_NAME_STEM=lane_trim_$(LANE_TRIM_RUN)_ff CORNERS=fast
	$(LANE_TRIM_SELECT) RUN_LOG_NAME_STEM=lane_trim_$(LANE_TRIM_RUN)_select LANE_TRIM_STEP=select
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) run NUM_CORES=$(LANE_TRIM_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/lane_trim_apply.tcl \
		RUN_LOG_NAME_STEM=lane_trim_$(LANE_TRIM_RUN)_apply LANE_TRIM_APPLY_IN=$(abspath $(FINAL_RESULTS)/6_final.odb) \
		LANE_TRIM_SWAPS=$(abspath $(LANE_TRIM_OUT))/lane_trim_swaps.txt LANE_TRIM_APPLY_OUT=$(abspath $(LANE_TRIM_COPY)) \
		LANE_TRIM_APPLY_SPEF=$(abspath $(LANE_TRIM_OUT))/6_final_trim.spef LANE_TRIM_REROUTE=$(LANE_TRIM_REROUTE)
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=lane_trim_$(LANE_TRIM_RUN)_capture_ss MEASURE_CORNER=ss
	$(MEASURE_RUN) RUN_SCRIPT=$(CURDIR)/scripts/measure_capture.tcl RUN_LOG_NAME_STEM=lane_trim_$(LANE_TRIM_RUN)_capture_ff MEASURE_CORNER=ff
	$(MEASURE_REPORT) capture
	python3 scripts/lane_trim_compare.py --predicted $(LANE_TRIM_OUT)/lane_trim_mismatch.csv --measured $(LANE_TRIM_OUT)
