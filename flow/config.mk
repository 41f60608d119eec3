# Demodulator layout settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/release.mk

export DESIGN_NAME = demod
export DESIGN_NICKNAME = demod
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export WORK_HOME = $(PROJECT_DIR)/build/flow
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/demod.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export NUM_CORES = 4

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACROS = fakeregfile_64x64 fakeram7_256x32 fakeram_256x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets DONT_USE_CELLS after this file, so override it. DFFHQx4 and DFFLQx4 have no
# scan twin, and flops stay RVT until the clock trees. The repair after the trees may size
# scan flops and give them LVT, never SLVT (flow/post_cts.tcl, flow/cts_setup.tcl).
export CTS_DONT_USE_FLOPS = SDF*_ASAP7_75t_SL
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# Leave scan_en open in the SDC, so that repair sees the hold of the shift paths
export SCAN_ENABLE_FREE = 1

# Floorplan
# The outline is derived from the netlist in floorplan.tcl.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Outline frozen at RTL freeze: core 201.258 x 134.190 um, die 203.418 x 136.350 um
export FROZEN_SITES = 3727
export FROZEN_ROWS = 497
export CORE_UTILIZATION_TARGET = 62
export CORE_ASPECT = 1.5
export CORE_MARGIN_UM = 1.08
export SCAN_FLOP_GROWTH = 1.3
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100

# Clock tree
# The tree is built from the repaired placement, and the constraints are read
# again once it stands, so that the port budgets follow the tree. LVT buffers
# keep the core_clk insertion under the 380 ps limit at SS.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
	-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	$(CTS_TOOL_ARGS)
# The target is the mean arrival at placement. Routing adds about 13 ps at the
# latest bus register (run S4), so 360 keeps it under the 380 ps limit. Run S13 ended with the
# latest at 379.9 ps, so release 1.5 aims 5 ps lower.
export BUS_CLOCK_ARRIVAL_PS = 355
export BUS_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export BUS_CLOCK_TRIM_CELLS = $(foreach vt,R L SL,$(foreach size,2 3 4 4f 5 6f 8,BUFx$(size)_ASAP7_75t_$(vt)))
# Drivers of the test_mode nets, which reach every test clock mux
export TEST_MODE_INVERTER = INVx6_ASAP7_75t_R
export TEST_MODE_BUFFER = BUFx6f_ASAP7_75t_R
export KEEP_TEST_MODE_DRIVERS = 1
# One hold buffer (about 70 ps at SS) brings each lane within 40 ps of its capture branch
export LANE_DELAY_CELLS = HB4xp67_ASAP7_75t_R
# The last cell of each lane, from the fastest to the slowest, chosen on each lane after the tree
export LANE_TRIM_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Placement estimate that each lane's trim aims at, in ps at SS (lane matching in the plan)
# Run S18 put ADC B's lanes at -6 to -9 ps with HB3 trims, and its capture report then read them up
# to +42.3 ps at SS, where lanes at -22 ps with HB2 trims read +12 to +15 ps at SS and -13 to -20 ps
# at FF, so release 1.5 aims there.
export LANE_TRIM_TARGET_PS = -22
# Each SRAM clock gate hangs on the register tree where the macro's edge leads the mean register
# arrival by this much at FF, in ps. It covers the median 14 ps and most of the spread by which the
# macros' 50 ps input hold exceeded their input paths in release 1.3 (runs/hold_cells.rst).
export MACRO_CLOCK_LEAD_PS = 30
# The tap buffer's input is the load on the tapped tree net. BUFx12f taps (2.4 fF each, eight on
# one level-2 net and four on the root's input) left core_clk 377 ps late at SS in run S15.
export MACRO_CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export CAPTURE_BRANCH_TCL = $(FLOW_DIR)/capture_branch.tcl
export LANE_DELAY_TCL = $(FLOW_DIR)/lane_delay.tcl
# One hold buffer on each reset bypass holds the shift-mode reset paths
export RESET_DELAY_CELL = HB4xp67_ASAP7_75t_R
export RESET_DELAY_TCL = $(FLOW_DIR)/reset_delay.tcl
# Setup repairs aim at 0 ps. A 10 ps margin after the tree ended run S15 at +16.4 ps in the
# router's timing, but its repairs changed the threshold voltage of 49,000 cells and put 26.8%
# of the cells in SLVT, over the 25% limit (B0, with 0 ps: 13.8%).
export SETUP_SLACK_MARGIN = 0

# Hold margin of every repair
# Sign-off must keep 5 ps of hold. The router's routed timing read up to 4.6 ps more hold than
# sign-off's extraction on release 1.3's hold paths (run J1), so each repair aims at 10 ps in its
# own timing and pads no endpoint that meets that. A repair that times as sign-off does keeps
# 1 ps over the 5 ps. Placement repairs setup alone, since its ideal clocks leave hold to the
# clock tree stage.
export HOLD_SIGNOFF_MARGIN = 6
export HOLD_SLACK_MARGIN = 10
export HOLD_REPAIR_MISSED_ONLY = 1
export PLACE_REPAIR_HOLD = 0

# Port buffers stay once placement has put them in
# The global route repair of run B0 rebuilt the logic behind eight cfg_data ports and took their
# input buffers into it, which sign-off's electrical check fails.
export KEEP_PORT_BUFFERS = 1

# Shift-mode hold
# Register paths of mode shift are repaired to the hold margin on estimated parasitics, and port
# paths are left to the routed ECO (flow/shift_hold.tcl). There the estimates of the long scan_clk
# net to the bus clock mux put the bus registers 120 ps late at FF, and a repair of the port paths
# on them broke func setup by up to 326 ps (runs X1, X2). The routed ECO puts hold cells in front of
# every shift-mode hold endpoint under the sign-off margin, as OpenROAD times them with sign-off's
# extraction, one for each SHIFT_ECO_CELL_DELAY_PS that the endpoint lacks
# (flow/eco_shift_select.tcl, eco_shift.tcl).
export SHIFT_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export SHIFT_ECO_HOLD_MARGIN = $(HOLD_SIGNOFF_MARGIN)
export SHIFT_ECO_CELL_DELAY_PS = 12
export SHIFT_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R

# Spare cells
# The spare clusters of the functional ECO are placed once the clock trees and their repairs
# stand, so that a later metal-only fix finds them in the layout (flow/spares.tcl).
export FLOW_SPARES = 1

# Global route
# Repair after the global route times with its parasitics, at both corners.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Routed ECO
# Hold is repaired to the margin on the routed parasitics. Each LVT register then goes back to
# RVT where every path through it keeps the setup margin at SS and the hold margin at FF
# (flow/register_vt.tcl). The setup margin is the job's 10 ps at sign-off and 5 ps for the
# difference between the router's extraction and sign-off's.
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_REROUTE_PORT_NETS = 1
export ECO_HELD_TCL = $(FLOW_DIR)/eco_held.tcl
export ECO_HELD_NETS = 0
export LANE_TRIM_ROUTED = 0
export REGISTER_VT_RECOVERY = 1
export REGISTER_VT_TCL = $(FLOW_DIR)/register_vt.tcl
export REGISTER_VT_SETUP_MARGIN = 15

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Spare cells of the functional ECO
# The clearance is the depth of the channel mouths' blockages (flow/macros.tcl), which covers
# the macro halos and every site of the channels between facing macros.
export ECO_SPARES_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH_UM ?= 20
export SPARE_MACRO_CLEARANCE_UM = 5.4
export SPARE_REACH_UM = 3
export SPARE_REPORT ?= $(REPORTS_DIR)/6_spares.rpt

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Release 1.3's flow
ifeq ($(FLOW_RELEASE),1.3)
export HOLD_SLACK_MARGIN = 5
export HOLD_REPAIR_MISSED_ONLY = 0
export PLACE_REPAIR_HOLD = 1
export KEEP_PORT_BUFFERS = 0
export KEEP_TEST_MODE_DRIVERS = 0
export BUS_CLOCK_ARRIVAL_PS = 360
export LANE_TRIM_TARGET_PS = -15
export ECO_REROUTE_PORT_NETS = 0
export SHIFT_HOLD_MARGIN = 25
export SHIFT_ECO_CELL_DELAY_PS = 0
export SHIFT_ECO_HOLD_MARGIN = 3
export FLOW_SPARES = 0
export ECO_HOLD_MARGIN = 0
export REGISTER_VT_RECOVERY = 0
else ifneq ($(filter 1.7 1.8 1.9,$(FLOW_RELEASE)),)
# Each routed ECO step routes only the nets whose pins it changed, with every other net's
# wires held (flow/eco_held.tcl), so the final stage keeps the routed ECO's timing.
export ECO_HELD_NETS = 1
export ECO_SETUP_MARGIN = 15
export REGISTER_VT_SETUP_MARGIN = 15
# The routed ECO first swaps each lane's chain for the one that centres the lane on routed
# timing at SS and FF (flow/lane_trim_select.tcl, runs/lanes.rst).
export LANE_TRIM_ROUTED = 1
include $(FLOW_DIR)/lane_trim.mk
else ifneq ($(FLOW_RELEASE),1.5)
$(error FLOW_RELEASE is $(FLOW_RELEASE), not 1.3, 1.5, 1.7, 1.8 or 1.9)
endif

# Release 1.8's flow, which release 1.9 keeps
# Each lane's chain nets are barred from repair once trimmed (flow/lane_delay.tcl).
# Synthesis for 666 ps maps 32% of its cells in SLVT, and run SG2 ended at 29.02% against the
# 25% limit, so the routed ECO takes SLVT logic cells to LVT by slack down to 22%
# (flow/logic_vt.tcl), after the registers' step and with its setup margin.
ifneq ($(filter 1.8 1.9,$(FLOW_RELEASE)),)
export LANE_NETS_DONT_TOUCH = 1
export LOGIC_VT_RECOVERY = 1
export LOGIC_VT_TCL = $(FLOW_DIR)/logic_vt.tcl
export LOGIC_VT_SETUP_MARGIN = $(REGISTER_VT_SETUP_MARGIN)
export LOGIC_VT_SHARE_PCT = 22
endif

# Release 1.9's flow
# The held ECO keeps every register's size. A resized register is legalized to a new site under
# the held wires, where run FS2 found its D and SI pins without an access point, and its clock
# pin would take the clock net into the reroute.
ifeq ($(FLOW_RELEASE),1.9)
export ECO_HELD_KEEP_REGISTERS = 1
endif
