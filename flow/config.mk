# Pasodoble-SCA flow settings

export DESIGN_NAME = pasodoble_sca
export DESIGN_NICKNAME = pasodoble_sca
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
# Threads of every stage: one run at a time fits in memory (detailed routing took about 30 GB
# on 8 threads), so it takes 14 of the machine's 15 cores
export NUM_CORES = 14

# Sources, in the order of design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Libraries, LVT first, which gives the flops and clock buffers
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_256x256 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Cells kept out, passed on make's command line by run_flow.py because the platform overwrites
# DONT_USE_CELLS. DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap.
# Synthesis also leaves out SLVT, which timing repair then brings in where a path needs it.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE_CELLS = $(FLOW_DONT_USE_CELLS) *_ASAP7_75t_SL

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Floorplan
# The outline is held at the one that 46% utilization gave the frozen RTL (the specification's
# die area goal), so a later change in cell area moves the utilization, not the outline.
export DIE_AREA = 0 0 439.466 276.166
export CORE_AREA = 2 2 437.466 274.166
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/keep_hooks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_SYNC_MODULES = sca_sync sca_reset_sync

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LANE_CHANNEL_WIDTH = 20

# Power grid
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.45
# Place for timing only. The routability mode's cell inflation made global placement diverge
# (GPL-0305), and a global route of an earlier placement showed no overflow at 17% usage.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/spare_clock_slew.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl

# Timing ECO
# Margins are in ps for timing and in percent for slew and capacitance. Give ECO_ROUTE_LOCK a
# lock file on a shared machine, and each detailed routing session then waits for it.
# The repair aims past the sign-off aim (ECO_SIGNOFF_AIM) by what the routing of its changes
# took on release 1.1's third clone: from +11.21 to +6.78 ps for setup at SS (4.4 ps) and from
# +10.01 to +6.81 ps for hold at FF (3.2 ps) (run record Release 1.1, third clone, timing ECO)
export ECO_SETUP_MARGIN = 13
export ECO_HOLD_MARGIN = 12
# Setup and hold at every corner end at 8 ps or more after the ECO's routing, or a further pass
# repairs again: the plan (section Timing budgets) expects about 8 ps of hold at sign-off, so
# that a top timed flat, which can read hold inside the block some picoseconds worse than the
# block alone, still meets it, and release 1.0 signed off setup at +8.0 ps at SS
export ECO_SIGNOFF_AIM = 8
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_ROUTE_ATTEMPTS = 3
# The first pass routes the retuned clocks alone, the second repairs on them, a third only
# where the second still fails
export ECO_PASSES = 3
# Revision A keeps this much of the SRAM clock tolerance (ps) for revision B, whose routing moves
# an SRAM clock without changing a cell. The plan's section SRAM clock offset derives it.
export ECO_ROUTING_MARGIN = 2.5
export ECO_ROUTE_LOCK ?=
