# ABRAXAS-AQ L2 scan swap

# Free the spare flops and their tie nets, which the floorplan kept from its removal of dead logic and its tie
# repair, so that the swap can replace the flops and the tree builder can later take them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match "spare_*_flop" [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
set spare_nets {}
foreach net [$block getNets] {
    if {[string match "spare_*_low" [$net getName]]} {
        $net setDoNotTouch 0
        lappend spare_nets $net
    }
}

source [file dirname [info script]]/scan.tcl

# Keep the tie nets as they are from here on
foreach net $spare_nets {
    $net setDoNotTouch 1
}
