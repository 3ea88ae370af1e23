# ABRAXAS-AQ utilization

# Cells, taps and macros over the core, as the specification defines utilization; fill and decap give way
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "utilization: FAIL: no database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {given}}]"
    exit 1
}
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "layout"}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Sum the areas by kind
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
if {$core_area <= 0 || [dict get $areas cells] <= 0} {
    puts "utilization: FAIL: no core or no cells in $::env(ODB)"
    exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "utilization: %s (%s): core %.1f um2 (%.3f x %.3f um), cells %.1f, taps %.1f, macros %.1f um2, %.1f%%" \
    $label [file tail $::env(ODB)] $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [expr {100.0 * $used / $core_area}]]
