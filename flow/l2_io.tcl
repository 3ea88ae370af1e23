# ABRAXAS-AQ L2, before pin placement: spare cells after the first global placement, then the release's scan
# stitching, which takes the spare flops into the chains
set flow_dir [file dirname [info script]]
source $flow_dir/l2_spares.tcl
source $flow_dir/scan.tcl
