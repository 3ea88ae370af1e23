# ABRAXAS-AQ flow settings of the 1.25 GHz grade: release 1.0's settings, with the grade's constraints
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints: the core clock at 800 ps, port budgets as in release 1.1
export SDC_FILE = $(PROJECT_DIR)/constraints/abraxas_aq_g1250_func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)

# Pins: the release's regions guide the first placement; before the pin placer, every signal pin is fixed on
# release 1.1's layer and rectangle (flow/g1250_pins.tcl, generated from release 1.1's final DEF)
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/g1250_io.tcl
