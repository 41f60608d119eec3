# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Versions, which the stage stamps take in
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1)
PNR_VERSION = $(shell $(PNR_TOOL) --version 2>&1)

# Synthesis
SYNTH_NETLIST = build/synth/demod.v
SYNTH_EXTRA_SOURCES ?=
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_NETLIST) $(SYNTH_EXTRA_SOURCES)

# Layout, OpenROAD-flow-scripts run by the router
FLOW_RESULTS = build/flow/results/asap7/demod/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk OPENROAD_EXE=$(PNR_TOOL) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# The tree builder trades skew for slack unless it is bounded
CTS_TOOL_ARGS = -max_skew 50

# Hold repair of mode shift pads only the ends that miss, since by default it also
# pads ends that meet the margin, which put 1,914 buffers in for 32 ends
export SHIFT_HOLD_REPAIR_ARGS = -hold_missed_only

# The other hold repairs do the same where the flow's settings ask for it
export HOLD_REPAIR_ARGS = -hold_missed_only

# The functional ECO's repair leaves every cell where the legalizer put it
export ECO_REPAIR_ARGS = -skip_cell_moves

# Keep the flow from running its own synthesis over the copied netlist
FLOW_KEEP_SYNTH = -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# Equivalence in two steps, through the netlist that the layout started from
EQUIV_SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
EQUIV_NETLIST = build/flow/results/asap7/demod/final/6_final.v
EQUIV_RTL = rtl
EQUIV_STAGES = $(dir $(SYNTH_NETLIST))stages
EQUIV_SCRIPT = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_RTL=$(EQUIV_RTL) bash tools/equivalence.sh
EQUIV_SYNTHESIS_COMMAND = $(EQUIV_SCRIPT) synthesis $(EQUIV_SYNTH_NETLIST) $(EQUIV_STAGES) build/equivalence/synthesis
EQUIV_LAYOUT_COMMAND = $(EQUIV_SCRIPT) layout $(EQUIV_SYNTH_NETLIST) $(EQUIV_NETLIST) build/equivalence/layout
