# ABRAXAS-AQ flow settings of the 1.25 GHz grade: release 1.0's settings, with the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints: the core clock at 800 ps, port budgets as in release 1.1
export SDC_FILE = $(PROJECT_DIR)/constraints/abraxas_aq_g1250_func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)

# Pins: the release's regions guide the first placement; before the pin placer, every signal pin is fixed on
# release 1.1's layer and rectangle (flow/g1250_pins.tcl, generated from release 1.1's final DEF)
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/g1250_io.tcl

# Clock tree: the grade's own completion (flow/g1250_cts.tcl)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1250_cts.tcl
# Each SRAM fed two buffers below the root gate, as the nearest of release 1.1's SRAMs were
export G1250_SRAM_CLOCK_DEPTH = 2
# Hold kept 5 ps in hand before routing (the release keeps 15); the ECO stage mends what routing takes below 3 ps
export HOLD_SLACK_MARGIN = 5
# Hold repair mends the ends under the margin and pads no others, at the tree and at global route
export G1250_HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(G1250_HOLD_REPAIR_TCL)
