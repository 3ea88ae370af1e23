# ABRAXAS-AQ timing after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
