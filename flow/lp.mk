# ABRAXAS-AQ flow settings of LP: release 1.0's settings and constraints at 889 ps, with release 1.1's pins,
# the SRAM clock gates in the clock tree and the grade's hold repair
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins: the release's regions guide the first placement; before the pin placer, every signal pin is fixed on
# release 1.1's layer and rectangle (flow/g1250_pins.tcl, generated from release 1.1's final DEF)
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/g1250_io.tcl

# Clock tree: each SRAM gate's clock pin takes its macro pin's place (flow/lp_cts_prepare.tcl, flow/lp_cts.tcl)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lp_cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lp_cts.tcl
# Release 1.1's SRAM clock arrivals, which each gate is sized and fed to meet (make lp-sram-arrivals)
export LP_SRAM_ARRIVALS = $(PROJECT_DIR)/flow/lp_sram_arrivals.tsv

# Hold kept 5 ps in hand before routing (the release keeps 15, and pads ends that already meet it), and again by the
# ECO stage after routing (the release keeps 3), since sign-off reads hold at FF up to 2 ps below the ECO's figure.
# Every hold buffer is power on the workload.
export HOLD_SLACK_MARGIN = 5
export LP_HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LP_HOLD_REPAIR_TCL)
export ECO_HOLD_MARGIN = 5
