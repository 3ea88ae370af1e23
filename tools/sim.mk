# ABRAXAS-AQ simulator and analysis commands of the project's own checks

CHECK_THREADS ?= 4

# Four-state simulation with the cells' timing left out
SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# OpenROAD scripts on saved layouts, in laypnr
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -exit -no_init -threads $(CHECK_THREADS)

# Window power, which takes laypnr's read_vcd -nets so that a netlist dump names nets as well as pins
POWER_SCRIPT = tools/window_power.tcl

# Testbench run from an argument file, stopped by timeout if it hangs: argument file, plusargs, log, seconds
define bench_run
timeout $(4) $(SIMULATE) -f $(1) --top abraxas_aq_tb $(2) > $(3) 2>&1
endef
