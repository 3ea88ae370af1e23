# ABRAXAS-AQ L2 flow settings: the release's settings, with L2's top, constraints and outline
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = abraxas_aq_l2
export DESIGN_NICKNAME = abraxas_aq_l2

# Constraints: the core clock at 889 ps and the port budgets of release 1.1
export SDC_FILE = $(PROJECT_DIR)/constraints/abraxas_aq_l2_func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)

# Floorplan: outline frozen at RTL freeze, 54% of the first placed area (cells, spares, taps and macros) at 1.3:1,
# on the site and row grid; die 170.532 x 132.300 um
export FROZEN_CORE_SIZE = 166.212 127.980
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/l2_floorplan.tcl

# Macros: row buffers in two facing columns of two around the luma channel, half buffers back to back with
# the east column, BS and SE at the east corners and PE at mid-height west of them
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/l2_macros.tcl
export L2_MACRO_ARRANGEMENT = columns
export L2_CHANNEL_MIN = 18

# Pins: luma on the west edge, results on the east edge between BS and SE, AHB-Lite and scan on the south edge
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/l2_pins.tcl

# Spare cells: the netlist holds them from synthesis on; their flops join the scan swap, and their sites are fixed
# after the taps, every row within 20 um of a cluster
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/l2_scan.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/l2_spares.tcl
export L2_SPARE_PLAN = $(PROJECT_DIR)/flow/l2_spare_plan.tsv
export L2_SPARE_REACH = 20

# Clock tree: scan chains ordered on the built tree, so that a link into a flop clocked more than 3 ps later
# than its predecessor costs as much as 5 um of wire for each further ps; then the grade's completion, with
# every SRAM fed two buffers below the root gate
export POST_CTS_TCL = $(PROJECT_DIR)/flow/l2_cts.tcl
export L2_SCAN_LATE_ALLOWANCE = 3
export L2_SCAN_LATE_COST = 5
export G1250_SRAM_CLOCK_DEPTH = 2

# Hold: 5 ps kept in hand before routing and 3 ps in the ECO stage; the repair mends the ends under the margin
# and pads no others, at the tree and at global route
export HOLD_SLACK_MARGIN = 5
export G1250_HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(G1250_HOLD_REPAIR_TCL)
