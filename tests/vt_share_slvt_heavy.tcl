# Copy of a layout with its LVT cells swapped to SLVT

set db [ord::get_db]
read_db $::env(ODB)

# Swap each LVT cell for its SLVT twin
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            # Lift dont_touch in the copy, since spare cells carry it and the share counts them
            $inst setDoNotTouch 0
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "vt_share_slvt_heavy: $swapped LVT cells swapped to SLVT"
write_db $::env(OUT)
