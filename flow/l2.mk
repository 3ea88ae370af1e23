# ABRAXAS-AQ L2 flow settings: the release's settings, with L2's top, constraints and outline
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = abraxas_aq_l2
export DESIGN_NICKNAME = abraxas_aq_l2

# Constraints: the core clock at 889 ps and the port budgets of release 1.1
export SDC_FILE = $(PROJECT_DIR)/constraints/abraxas_aq_l2_func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)

# Floorplan: sized from the synthesized cells until the outline is frozen at RTL freeze
unexport FROZEN_CORE_SIZE
undefine FROZEN_CORE_SIZE
