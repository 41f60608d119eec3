# Metal-only ECO of release 1.6 on the layout of release 1.5

METAL_DIR = build/metal
# Release 1.5 rebuilt from the checkout with the changes of releases 1.9, 1.8 and 1.6 taken back
METAL_START_TREE = build/eco/release_1_5
METAL_START_RESULTS ?= $(METAL_START_TREE)/build/flow/results/asap7/demod
METAL_START_SYNTH ?= $(METAL_START_TREE)/build/synth/demod.v
# Release 1.6's RTL rebuilt from the checkout with release 1.9's change taken back, synthesized
# with release 1.8's flow and constraints at the 1.40 GHz grade; its netlist is the new one of the ECO
METAL_NEW_TREE = build/eco/release_1_6
METAL_NEW_SYNTH = $(METAL_NEW_TREE)/build/synth/demod.v
METAL_NEW_STAGES = $(METAL_NEW_TREE)/build/synth/stages
METAL_NEW_DESIGN = $(METAL_NEW_TREE)/design_rebuilt.json
METAL_RESULTS = build/flow/results/asap7/demod/metal
METAL_REPORTS = build/flow/reports/asap7/demod/metal
METAL_MAKE = $(FLOW_MAKE) FLOW_VARIANT=metal FLOW_RELEASE=1.5
METAL_DESCRIPTION ?= eco/metal_patch.txt
METAL_LIBERTY = $(ECO_PATCH_LIBERTY)
METAL_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_LAYERS = METAL_BOTTOM_LAYER=M2 METAL_TOP_LAYER=M4

.PHONY: metal-start metal-new metal-changes metal-patch metal-proof metal-patch-broken metal-layout metal-check metal-build \
	metal-masks metal-equivalence metal-signoff metal-patch-update

# Rebuild release 1.5 and check it against the hashes of its netlist and final DEF
METAL_START_STAGE ?= layout
metal-start:
	bash scripts/eco_rebuild.sh release_1_5 $(METAL_START_STAGE) 1.5 $(ECO_RELEASE_1_9_PATCH) $(ECO_RELEASE_1_8_PATCH) \
		$(ECO_RELEASE_1_6_PATCH)
	@cd $(METAL_START_TREE) && if [ "$(METAL_START_STAGE)" = layout ]; then \
		sha256sum --check --quiet $(CURDIR)/eco/metal_start.sha256; \
	else \
		grep -F ' build/synth/demod.v' $(CURDIR)/eco/metal_start.sha256 | sha256sum --check --quiet; \
	fi || { echo "FAIL metal start: the rebuild of release 1.5 differs from eco/metal_start.sha256"; exit 1; }
	@echo "PASS metal start: the rebuild of release 1.5 ($(METAL_START_STAGE)) has the hashes of eco/metal_start.sha256"

# Rebuild release 1.6's RTL, synthesize it, and describe it for the sign-off command
metal-new:
	ECO_REBUILD_GRADE=1400 bash scripts/eco_rebuild.sh release_1_6 synth 1.8 $(ECO_RELEASE_1_9_PATCH)
	python3 scripts/eco_design.py $(METAL_NEW_TREE) --out $(METAL_NEW_DESIGN)

# Changed points between release 1.5's netlist and release 1.6's, which must equal the committed list
metal-changes:
	@mkdir -p $(METAL_DIR)
	python3 scripts/eco_patch.py --old $(METAL_START_SYNTH) --new $(METAL_NEW_SYNTH) --liberty $(METAL_LIBERTY) \
		--lef $(ECO_MACRO_LEFS) --scan-flop DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R --units u_cfg_status top \
		--smt $(METAL_DIR)/compare.smt2 --tcl $(METAL_DIR)/compare_patch.tcl --list $(METAL_DIR)/changes.rst
	@sed -n '/^Changed points/,/^Cells added/p' $(METAL_DIR)/changes.rst > $(METAL_DIR)/changes.points
	@sed -n '/^Changed points/,/^Cells added/p' eco/metal_changes.rst > $(METAL_DIR)/changes.committed
	@cmp -s $(METAL_DIR)/changes.points $(METAL_DIR)/changes.committed || { \
		echo "FAIL metal changes: the changed points differ from eco/metal_changes.rst"; \
		diff $(METAL_DIR)/changes.committed $(METAL_DIR)/changes.points; exit 1; }
	@echo "PASS metal changes: $$(grep -c '^- ' $(METAL_DIR)/changes.points) points and registers, as eco/metal_changes.rst lists"

# Place the spares on the start layout and write the layout patch
METAL_PLAN = python3 scripts/metal_patch.py --description $(METAL_DESCRIPTION) --synth $(METAL_START_SYNTH) \
	--changes $(METAL_DIR)/changes.rst
metal-patch: metal-changes
	$(METAL_PLAN) --def $(METAL_START_RESULTS)/final/6_final.def --chains $(METAL_START_RESULTS)/base/scan_chains.txt \
		--layout-netlist $(METAL_START_RESULTS)/final/6_final.v --liberty $(METAL_LIBERTY) --lef $(ECO_MACRO_LEFS) \
		--tcl $(METAL_DIR)/patch.tcl --patched $(METAL_DIR)/patched.v --chains-out $(METAL_DIR)/scan_chains.txt \
		--nets-out $(METAL_DIR)/changed_nets.txt --report $(METAL_DIR)/layout.rst
	$(MAKE) --no-print-directory metal-proof
	@cmp -s $(METAL_DIR)/changed_nets.txt eco/metal_nets.txt || { \
		echo "FAIL metal patch: the changed nets differ from eco/metal_nets.txt (make metal-patch-update takes them)"; \
		diff eco/metal_nets.txt $(METAL_DIR)/changed_nets.txt; exit 1; }
	@cmp -s $(METAL_DIR)/layout.rst eco/metal_layout.rst || { \
		echo "FAIL metal patch: the spare list differs from eco/metal_layout.rst (make metal-patch-update takes it)"; \
		diff eco/metal_layout.rst $(METAL_DIR)/layout.rst; exit 1; }
	@echo "PASS metal patch: $$(wc -l < eco/metal_nets.txt) changed nets and the spares of eco/metal_layout.rst"

metal-patch-update:
	cp $(METAL_DIR)/changed_nets.txt eco/metal_nets.txt
	cp $(METAL_DIR)/layout.rst eco/metal_layout.rst

# The patch step and the proof from the netlists alone, for the test command
metal-check:
	$(MAKE) --no-print-directory metal-start METAL_START_STAGE=synth
	$(MAKE) --no-print-directory metal-new
	$(MAKE) --no-print-directory metal-changes
	$(METAL_PLAN) --patched $(METAL_DIR)/patched.v
	$(MAKE) --no-print-directory metal-proof
	$(MAKE) --no-print-directory metal-patch-broken

# A description with one source moved to another net must fail the proof
metal-patch-broken:
	@mkdir -p $(METAL_DIR)/broken
	sed 's|B2=load:u_cfg_status._7508_/B1|B2=load:u_cfg_status._7508_/A1|' $(METAL_DESCRIPTION) > $(METAL_DIR)/broken/metal_patch.txt
	@if cmp -s $(METAL_DESCRIPTION) $(METAL_DIR)/broken/metal_patch.txt; then \
		echo "FAIL metal patch broken: the broken description has no changed source"; exit 1; fi
	python3 scripts/metal_patch.py --description $(METAL_DIR)/broken/metal_patch.txt --synth $(METAL_START_SYNTH) \
		--changes $(METAL_DIR)/changes.rst --patched $(METAL_DIR)/broken/patched.v
	@if $(MAKE) --no-print-directory metal-proof METAL_DIR=$(METAL_DIR)/broken > $(METAL_DIR)/broken/proof.out 2>&1; then \
		echo "FAIL metal patch broken: the proof passed a patch with read7's select on the wrong net"; exit 1; \
	elif grep -q "^eco_patch: [1-9][0-9]* points changed" $(METAL_DIR)/broken/proof.log; then \
		echo "PASS metal patch broken: the proof fails on a patch with read7's select on the wrong net:" \
			"$$(grep 'points changed' $(METAL_DIR)/broken/proof.log)"; \
	else \
		echo "FAIL metal patch broken: the proof failed, but not on a changed point"; cat $(METAL_DIR)/broken/proof.out; exit 1; \
	fi


# The patched netlist must equal release 1.6's at every point
metal-proof:
	python3 scripts/eco_patch.py --old $(METAL_DIR)/patched.v --new $(METAL_NEW_SYNTH) --liberty $(METAL_LIBERTY) \
		--lef $(ECO_MACRO_LEFS) --scan-flop DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R --units u_cfg_status top \
		--smt $(METAL_DIR)/proof.smt2 --tcl $(METAL_DIR)/proof_patch.tcl --list $(METAL_DIR)/proof.rst \
		> $(METAL_DIR)/proof.log 2>&1 || { cat $(METAL_DIR)/proof.log; exit 1; }
	@grep -q "^eco_patch: 0 points changed (0 undecided, taken as changed), 0 new registers" $(METAL_DIR)/proof.log || { \
		echo "FAIL metal proof: the patched netlist differs from release 1.6's"; tail -3 $(METAL_DIR)/proof.log; exit 1; }
	@echo "PASS metal proof: release 1.5's netlist with the spare patch equals release 1.6's at every point"

# Apply the patch, route the changed nets with every other net held, and finish
metal-layout:
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) build/flow/logs/asap7/demod/metal
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(METAL_START_RESULTS)/final/6_final.odb $(METAL_RESULTS)/5_start.odb
	cp $(METAL_START_RESULTS)/final/6_final.sdc $(METAL_RESULTS)/5_start.sdc
	$(METAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/metal_apply.tcl RUN_LOG_NAME_STEM=5_1_metal_apply \
		METAL_PATCH=$(abspath $(METAL_DIR)/patch.tcl)
	python3 scripts/metal_def.py scratch --patched $(METAL_RESULTS)/5_1_patched.def --nets $(METAL_DIR)/changed_nets.txt \
		--tech-lef $(METAL_TECH_LEF) --out $(METAL_RESULTS)/5_2_scratch.def
	$(METAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=5_3_metal_route \
		METAL_SCRATCH_DEF=$(abspath $(METAL_RESULTS)/5_2_scratch.def) $(METAL_LAYERS)
	python3 scripts/metal_def.py splice --patched $(METAL_RESULTS)/5_1_patched.def --nets $(METAL_DIR)/changed_nets.txt \
		--routed $(METAL_RESULTS)/5_3_routed.def --out $(METAL_RESULTS)/5_4_spliced.def
	$(METAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/metal_import.tcl RUN_LOG_NAME_STEM=5_5_metal_import \
		METAL_SPLICED_DEF=$(abspath $(METAL_RESULTS)/5_4_spliced.def)
	cp $(METAL_RESULTS)/5_start.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_MAKE) do-finish
	$(METAL_MAKE) do-gds
	test -s $(METAL_RESULTS)/6_final.gds
	$(METAL_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final \
		TIMING_ODB=6_final.odb TIMING_SDC=6_final.sdc TIMING_PARASITICS=extracted

# Everything that the ECO's whole run builds
metal-build:
	$(MAKE) --no-print-directory metal-start
	$(MAKE) --no-print-directory metal-new
	$(MAKE) --no-print-directory metal-patch
	$(MAKE) --no-print-directory metal-layout

# Masks that change between release 1.5's GDS, as rebuilt, and the ECO's; V4 and above and the
# base layers must not
METAL_MASKS_OUT ?= runs/mask_changes_release16.rst
metal-masks:
	$(MAKE) --no-print-directory mask-changes MASK_OLD=$(METAL_START_RESULTS)/final/6_final.gds \
		MASK_NEW=$(METAL_RESULTS)/6_final.gds MASK_OUT=$(METAL_MASKS_OUT)

# The patched netlist against release 1.6's synthesized netlist, by the equivalence checker
metal-equivalence:
	@status=0; $(EQUIV_SCRIPT) layout $(METAL_NEW_SYNTH) $(METAL_DIR)/patched.v build/equivalence/metal_patched || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "PASS  equivalence patched: release 1.5's netlist with the spare patch is equal to release 1.6's synthesized netlist"; \
	else \
		echo "FAIL  equivalence patched: exit $$status"; exit 1; \
	fi

# Whole run of the ECO: build, the sign-off command and the project's checks
metal-signoff:
	bash scripts/signoff_metal.sh
