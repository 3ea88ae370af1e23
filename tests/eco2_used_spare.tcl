# ABRAXAS-AQ copy of a layout with ECO 2's spare already in use

read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_10_mux2]
set iterm [$inst findITerm B2]
set tie [$iterm getNet]
foreach object [list $inst $tie] {
    $object setDoNotTouch 0
}
$iterm disconnect
$iterm connect [$block findNet _11511_]
puts "eco2_used_spare: spare_10_mux2/B2 moved from [$tie getName] to _11511_"
write_db $::env(OUT)
