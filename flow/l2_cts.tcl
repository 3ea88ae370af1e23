# ABRAXAS-AQ L2 clock tree completion

# Order the scan chains on the built tree, then hang the SRAMs and repair as the 1.25 GHz grade does
set flow_dir [file dirname [info script]]
source $flow_dir/l2_scan_order.tcl
source $flow_dir/g1250_cts.tcl
