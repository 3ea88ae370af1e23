# ABRAXAS-AQ flow settings

# Design
export DESIGN_NAME = abraxas_aq
export DESIGN_NICKNAME = abraxas_aq
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export MACRO_LIB_FILES = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/abraxas_aq_func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export START_UTILIZATION = 0.54
export CORE_ASPECT_RATIO = 1.3
# Outline frozen at RTL freeze: 54% of the first placed area at 1.3:1, on the site and row grid
export FROZEN_CORE_SIZE = 174.420 134.190
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/checks.tcl
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/duplicate.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
# Repair hold with 15 ps in hand, since extraction takes a few ps off the fast corner's estimate
export HOLD_SLACK_MARGIN = 15

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO after routing, in ps and in percent of each slew and capacitance limit
# Hold keeps 3 ps in hand, since the ECO reads hold up to 2.2 ps above sign-off's at the ends near the limit.
# Setup, slew and capacitance keep none, since the ECO reads them all as worse than sign-off does.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 3
export ECO_LIMIT_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
