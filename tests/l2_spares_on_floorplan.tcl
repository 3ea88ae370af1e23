# ABRAXAS-AQ L2 spare placement on a saved floorplan

read_db $::env(ODB)
proc place {} {
    source [file join [file dirname [info script]] .. flow l2_spares.tcl]
}
place
