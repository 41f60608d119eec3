# Mask changes between two layouts

FLOW_HOME ?= /opt/orfs/flow
FINAL_RESULTS ?= build/flow/results/asap7/demod/final
MASK_PYTHON ?= $(or $(PYTHON_EXE),/usr/bin/python3)
MASK_OLD ?=
MASK_NEW ?=
MASK_OUT ?= build/masks/mask_changes.rst
MASK_CSV = $(basename $(MASK_OUT)).csv
MASK_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# The final GDS also holds the die area, the soft placement blockages and the regions that
# the DEF-to-GDS step writes, which the kit's layer properties leave unnamed. 235/0 is
# DIEAREA in the kit's technology file, and the step numbers the two others itself.
MASK_NAMES = --name 235/0=DIEAREA --name 31/0=PLACEMENT_BLK --name 32/0=REGIONS

# A metal-only ECO may change M1 to M4 and V1 to V3, and nothing else
MASK_BASE = well,fin,Gate,Dummy,GCut,Active,Nselect,Pselect,LIG,LISD,V0,SDT,SLVT,LVT,SRAMVT,SRAMDRC,BOUNDARY,P_SUB
MASK_UPPER = V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9
MASK_FROZEN = $(MASK_BASE),$(MASK_UPPER)
MASK_REQUIRE ?= $(MASK_FROZEN)

MASK_RUN = $(MASK_PYTHON) scripts/mask_changes.py --layer-map $(MASK_LAYER_MAP) $(MASK_NAMES)

.PHONY: mask-changes mask-changes-broken

mask-changes:
	@test -n "$(MASK_OLD)" && test -n "$(MASK_NEW)" \
		|| { echo "FAIL mask changes: give both layouts, make mask-changes MASK_OLD=old.gds MASK_NEW=new.gds"; exit 1; }
	$(MASK_RUN) $(MASK_OLD) $(MASK_NEW) --out $(MASK_OUT) --csv $(MASK_CSV) \
		$(if $(MASK_REQUIRE),--require-unchanged $(MASK_REQUIRE))

# Copies cut out of the final GDS, on which the script must fail or find exactly the planted changes
MASK_SAMPLE_SOURCE ?= $(FINAL_RESULTS)/6_final.gds
MASK_BROKEN_DIR = build/masks/broken
MASK_COMMA = ,

# Run the script on the sample and a copy: (case, copy, exit status, message)
define mask_broken_run
$(MASK_RUN) $(MASK_BROKEN_DIR)/sample.gds $(MASK_BROKEN_DIR)/$(2) --out $(MASK_BROKEN_DIR)/$(1).rst \
	--csv $(MASK_BROKEN_DIR)/$(1).csv --require-unchanged $(MASK_FROZEN) > $(MASK_BROKEN_DIR)/$(1).log 2>&1; \
status=$$?; \
if [ $$status -eq $(3) ] && grep -q "$(4)" $(MASK_BROKEN_DIR)/$(1).log; then \
	echo "PASS mask changes on $(2), exit $$status: $$(grep -m1 "$(4)" $(MASK_BROKEN_DIR)/$(1).log)"; \
else \
	echo "FAIL mask changes on $(2): exit $$status where $(3) and \"$(4)\" were expected, see $(MASK_BROKEN_DIR)/$(1).log"; \
	tail -n 3 $(MASK_BROKEN_DIR)/$(1).log; exit 1; \
fi
endef

mask-changes-broken:
	@test -f "$(MASK_SAMPLE_SOURCE)" || { echo "FAIL mask changes broken: no GDS at $(MASK_SAMPLE_SOURCE)" \
		"to cut the samples from (make gds builds it, or set MASK_SAMPLE_SOURCE)"; exit 1; }
	@rm -rf $(MASK_BROKEN_DIR)
	@mkdir -p $(MASK_BROKEN_DIR)
	@$(MASK_PYTHON) scripts/mask_samples.py $(MASK_SAMPLE_SOURCE) $(MASK_BROKEN_DIR) > $(MASK_BROKEN_DIR)/samples.log 2>&1 \
		|| { cat $(MASK_BROKEN_DIR)/samples.log; echo "FAIL mask changes broken: the samples could not be made"; exit 1; }
	@cat $(MASK_BROKEN_DIR)/samples.log
	@$(call mask_broken_run,unchanged,sample.gds,0,^mask changes: no layer changed$$)
	@$(call mask_broken_run,truncated,truncated.gds,2,FAIL cannot read .*truncated.gds)
	@$(call mask_broken_run,unnamed,unnamed.gds,2,FAIL .* give no name to layer/datatype 999/0 (new GDS)$$)
	@$(call mask_broken_run,changed,changed.gds,1,^mask changes: 2 layers changed: M2 drawing$(MASK_COMMA) M5 drawing$$)
	@grep -q "FAIL layers that must stay unchanged have changed: M5 drawing (50/0)$$" $(MASK_BROKEN_DIR)/changed.log \
		|| { echo "FAIL mask changes on changed.gds: M5 alone should break --require-unchanged"; \
		grep FAIL $(MASK_BROKEN_DIR)/changed.log; exit 1; }
	@echo "PASS mask changes on changed.gds: $$(grep -m1 'must stay unchanged' $(MASK_BROKEN_DIR)/changed.log)"
	@awk -F, 'NR > 1 && $$13 == "yes" { print $$1 "," $$5 "," $$6 "," $$7 "," $$8 "," $$11 "," $$12 }' \
		$(MASK_BROKEN_DIR)/changed.csv | sort > $(MASK_BROKEN_DIR)/changed_rows.csv
	@sort $(MASK_BROKEN_DIR)/expected.csv | cmp -s - $(MASK_BROKEN_DIR)/changed_rows.csv \
		&& grep -q "^Layers changed: M2 drawing, M5 drawing.$$" $(MASK_BROKEN_DIR)/changed.rst \
		|| { echo "FAIL mask changes on changed.gds: the table differs from the planted changes"; \
		diff $(MASK_BROKEN_DIR)/expected.csv $(MASK_BROKEN_DIR)/changed_rows.csv; exit 1; }
	@echo "PASS mask changes on changed.gds: the table holds exactly the planted changes" \
		"($$(tr '\n' ' ' < $(MASK_BROKEN_DIR)/changed_rows.csv))"
