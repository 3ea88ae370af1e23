# ABRAXAS-AQ L2 spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {tie inv buf nand2 nor2 aoi21 oai21 xor2 mux2 flop}

# Place each cluster from the plan, side by side on its row; gates keep their tie and open outputs, and flops
# stay free for the scan stitch and the tree builder
set clusters {}
set stream [open $::env(L2_SPARE_PLAN)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string match "cluster*" $line]} continue
    lassign [split $line "\t"] cluster x_um y_um orient
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set left $x
    foreach kind $kinds {
        set inst [$block findInst ${cluster}_$kind]
        if {$inst eq "NULL"} {
            utl::error FLW 944 "Spare cell ${cluster}_$kind of the plan is not in the netlist"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend clusters [list $left $y $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]]
}
close $stream

# Check that every row point lies within reach of a cluster
set reach [expr {$::env(L2_SPARE_REACH) * $dbu}]
set worst 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] + [$box dy] / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
        set nearest 1e30
        foreach cluster $clusters {
            lassign $cluster x0 y0 x1 y1
            set nearest [expr {min($nearest, hypot(($x0 + $x1) / 2 - $x, ($y0 + $y1) / 2 - $y))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
}
puts [format "Spares: %d clusters placed from the plan, farthest row point %.1f um from a cluster" \
    [llength $clusters] [expr {$worst / double($dbu)}]]
if {$worst > $reach} {
    utl::error FLW 943 [format "A row point lies %.1f um from the nearest spare cluster" [expr {$worst / double($dbu)}]]
}

# Check that no cluster overlaps a tap or a macro
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach cluster $clusters {
        lassign $cluster x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            utl::error FLW 945 "A spare cluster at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] um overlaps [$inst getName]"
        }
    }
}
