# ABRAXAS-AQ 1.25 GHz grade, before pin placement: the release's scan stitching, then every signal pin fixed where
# release 1.1 has it, so that a chip that places release 1.1 takes the grade unchanged
set flow_dir [file dirname [info script]]
source $flow_dir/scan.tcl
source $flow_dir/g1250_pins.tcl
