# ABRAXAS-AQ L2 spare plan

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(L2_SPARE_REACH)
set pitch [expr {$reach * 1.3}]

# Cells of one cluster, side by side in this order; the flop enters the netlist unscanned
set kinds {tie inv buf nand2 nor2 aoi21 oai21 xor2 mux2 flop}
set masters {
    TIELOx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set cluster_width 0
foreach name $masters {
    incr cluster_width [[$db findMaster $name] getWidth]
}

# Collect the rows, and the fixed cells and macros in them; spares of an earlier plan are left out
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set obstacles {}
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clusters {}

proc overlaps {xmin ymin xmax ymax boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$xmin < $bx1 && $bx0 < $xmax && $ymin < $by1 && $by0 < $ymax} {
            return 1
        }
    }
    return 0
}

# Find the free run of sites nearest to a point
proc find_spot {x y} {
    global rows site_width cluster_width obstacles clusters
    set best {}
    set best_distance 1e30
    foreach row $rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
        if {$dy >= $best_distance} continue
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set start [expr {$x - $cluster_width / 2 + $sign * $step * $site_width}]
                set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]
                if {$start < [$box xMin] || $start + $cluster_width > [$box xMax]} continue
                set distance [expr {hypot($start + $cluster_width / 2 - $x, $dy)}]
                if {$distance >= $best_distance} continue
                set top [expr {$row_y + [$box dy]}]
                if {[overlaps $start $row_y [expr {$start + $cluster_width}] $top $obstacles]} continue
                if {[overlaps $start $row_y [expr {$start + $cluster_width}] $top [lmap c $clusters {lrange $c 0 3}]]} continue
                set best [list $start $row_y [expr {$start + $cluster_width}] $top [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc add_cluster {x y} {
    global clusters
    set spot [find_spot $x $y]
    if {$spot eq ""} {
        utl::error FLW 961 [format "No room for a spare cluster near %.1f %.1f um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    lappend clusters $spot
}

# Lay clusters on a grid over the core
set core [$block getCoreArea]
set step [expr {int($pitch * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        add_cluster $x $y
    }
}

# Add one wherever a row point lies beyond reach of every cluster
proc farthest_point {} {
    global rows clusters dbu
    set worst 0
    set worst_point {}
    foreach row $rows {
        set box [$row getBBox]
        set y [expr {[$box yMin] + [$box dy] / 2}]
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
            set nearest 1e30
            foreach spot $clusters {
                lassign $spot bx0 by0 bx1 by1
                set nearest [expr {min($nearest, hypot(($bx0 + $bx1) / 2 - $x, ($by0 + $by1) / 2 - $y))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
    }
    list $worst $worst_point
}
for {set round 0} {$round < 20} {incr round} {
    lassign [farthest_point] worst worst_point
    if {$worst <= $reach * $dbu} break
    add_cluster {*}$worst_point
}
if {$worst > $reach * $dbu} {
    utl::error FLW 962 [format "A row point lies %.1f um from the nearest spare cluster" [expr {$worst / double($dbu)}]]
}

# Find the gated leaves of the core clock: clock gates fed straight from the root gate
set root_net [[[$block findInst u_clock_gate.u_cell] findITerm GCLK] getNet]
set leaves {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves [list {*}[$inst getLocation] [$inst getName]]
    }
}
if {[llength $leaves] == 0} {
    utl::error FLW 963 "No gated leaf of the core clock was found"
}

# Name each leaf by the unit that holds most of its registers
proc leaf_unit {name} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
        set parts [split [[$iterm getInst] getName] .]
        if {[llength $parts] < 2} continue
        dict incr counts [join [lrange $parts 0 end-1] .]
    }
    set best ""
    set best_count 0
    dict for {unit count} $counts {
        if {$count > $best_count} {
            set best $unit
            set best_count $count
        }
    }
    return $best
}

# Write each cluster's site and the gate of the leaf nearest to it
set plan [open $::env(PLAN) w]
puts $plan "# ABRAXAS-AQ L2 spare plan, generated by make l2-spare-plan (scripts/l2_spare_plan.tcl) from [file tail $::env(ODB)]"
puts $plan "# of L2's layout, with every row point within $reach um of a cluster; each cluster's cells stand side by side"
puts $plan "# from its site in the order $kinds"
puts $plan "cluster\tx_um\ty_um\torient\tleaf_gate\tleaf_unit"
set index 0
foreach spot $clusters {
    lassign $spot x0 y0 x1 y1 orient
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf lx ly name
        set distance [expr {hypot($lx - $x0, $ly - $y0)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    puts $plan [format "spare_%02d\t%.3f\t%.3f\t%s\t%s\t%s" $index [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        $orient $best [leaf_unit $best]]
    incr index
}
close $plan
puts [format "Spare plan: %d clusters, farthest row point %.1f um from a cluster, into %s" \
    [llength $clusters] [expr {$worst / double($dbu)}] $::env(PLAN)]
