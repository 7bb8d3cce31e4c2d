# carluke-cps flow settings

export PROJECT_DIR := $(abspath $(dir $(abspath $(DESIGN_CONFIG)))/..)
export BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = carluke_cps
export DESIGN_NICKNAME = carluke_cps
export PLATFORM = asap7
export WORK_HOME ?= $(BUILD_DIR)/orfs

# Design sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
export SYNTH_INSBUF = 1

# Corners for the physical stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline was frozen at RTL freeze, from 53% utilization at an aspect of about 1.4.
export DIE_WIDTH_UM = 259.470
export DIE_HEIGHT_UM = 186.840
export MACRO_HALO_UM = 1.0
export POCKET_WIDTH_UM = 24

# Power grid
export PDN_STRAP_WIDTH_UM = 1.6
export PDN_STRAP_PITCH_UM = 12

# Placement
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PORT_BUFFER = BUFx4_ASAP7_75t_L
# Routability-driven placement at a density of 0.58 spreads the centre of the band between the bank
# rows: its global route of the placement cleared overflow in 6 extra iterations, against 15 at
# 0.62 without it, with setup at -127 ps against -339 ps (flow/congestion.tcl, runs/place.rst).
export PLACE_DENSITY = 0.58
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN ?= 0
export HOLD_SLACK_MARGIN = 15
# Slew and capacitance targets of repair_design after the clock tree, in percent below the
# Liberty limits, so that 20 aims at 256 ps where the limit is 320 ps (runs/electrical.rst).
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export REPAIR_TNS_PERCENT ?= 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Share of each layer's tracks that global routing leaves to the detailed router (flow/layers.tcl)
export ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export GLOBAL_ROUTE_ARGS =
export NUM_CORES = 8
