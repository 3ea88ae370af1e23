# ABRAXAS-AQ L2 spare cells

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set db $::db
set block $::block
set dbu [$block getDbUnitsPerMicron]

# One cluster: a cell of each kind that a metal-only ECO asks for most, in LVT. The kit has no two-input
# mux, so AO22 stands in for one, with the select and its inverse on its two AND gates.
set ::cluster_masters {
    inv INVx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    mux2 AO22x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}
set ::tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set reach $::env(L2_SPARE_REACH)
set pitch [expr {$reach * 1.3}]

# Find the rows and the fixed cells and macros that stand in them
set ::rows {}
foreach row [$block getRows] {
    lappend ::rows $row
}
set ::site_width [[[lindex $::rows 0] getSite] getWidth]
set ::obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        lappend ::obstacles [$inst getBBox]
    }
}

# Tell whether a box in a row is free of fixed cells, macros and spares placed so far
proc box_free {xmin ymin xmax ymax} {
    foreach box $::obstacles {
        if {$xmin < [$box xMax] && [$box xMin] < $xmax && $ymin < [$box yMax] && [$box yMin] < $ymax} {
            return 0
        }
    }
    foreach box $::spare_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$xmin < $bx1 && $bx0 < $xmax && $ymin < $by1 && $by0 < $ymax} {
            return 0
        }
    }
    return 1
}

# Find a free run of sites for a cluster of the given width nearest to a point, in database units
proc find_spot {x y width} {
    set best {}
    set best_distance 1e30
    foreach row $::rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
        if {$dy >= $best_distance} continue
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set start [expr {$x - $width / 2 + $sign * $step * $::site_width}]
                set start [expr {[$box xMin] + (($start - [$box xMin]) / $::site_width) * $::site_width}]
                if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
                set distance [expr {hypot($start + $width / 2 - $x, $dy)}]
                if {$distance >= $best_distance} continue
                if {[box_free $start $row_y [expr {$start + $width}] [expr {$row_y + [$box dy]}]]} {
                    set best [list $start $row_y $row]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Find the gated clock leaves of the core clock: outputs of clock gates below the root gate
set ::leaves {}
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]] || [$inst getName] eq "u_clock_gate.u_cell"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver ne "u_clock_gate.u_cell"} continue
    lappend ::leaves [list {*}[$inst getLocation] [[$inst findITerm GCLK] getNet]]
}
if {[llength $::leaves] == 0} {
    utl::error FLW 941 "No gated clock leaf of the core clock was found for the spare flops"
}

# Pick the gated leaf nearest to a point
proc nearest_leaf {x y} {
    set best ""
    set best_distance 1e30
    foreach leaf $::leaves {
        lassign $leaf lx ly net
        set distance [expr {hypot($lx - $x, $ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Lay one cluster at a point, tied low and with open outputs
set ::spare_boxes {}
set ::clusters 0
proc add_cluster {x y} {
    global db block cluster_masters tie_master spare_boxes clusters
    set masters [list $tie_master]
    set width [$tie_master getWidth]
    foreach {kind name} $cluster_masters {
        set master [$db findMaster $name]
        lappend masters $master
        set width [expr {$width + [$master getWidth]}]
    }
    set spot [find_spot $x $y $width]
    if {$spot eq ""} {
        utl::warn FLW 942 [format "No room for a spare cluster near %.1f %.1f um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        return 0
    }
    lassign $spot left bottom row
    set height [[$row getSite] getHeight]
    set orient [$row getOrient]
    set name [format "spare_%02d" $clusters]
    incr clusters

    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    $tie_net setSigType SIGNAL
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]
    foreach {kind master_name} $cluster_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
            switch [$mterm getName] {
                CLK { $iterm connect [nearest_leaf $left $bottom] }
                SE { $iterm connect [[$block findBTerm scan_en] getNet] }
                SI {}
                default { $iterm connect $tie_net }
            }
        }
        lappend placed $inst
    }

    # Fix the cluster side by side on its row; gates keep their tie and open outputs, and flops stay free
    # for the scan stitch and the tree builder
    set x $left
    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        if {![string match "SDF*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $tie_net setDoNotTouch 1
    lappend spare_boxes [list $left $bottom $x [expr {$bottom + $height}]]
    return 1
}

# Lay clusters on a grid over the core, then add one wherever a row lies beyond reach of every cluster
if {[$block findInst spare_00_tie] eq "NULL"} {
    set core [$block getCoreArea]
    set step [expr {int($pitch * $dbu)}]
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            add_cluster $x $y
        }
    }
    set reach_dbu [expr {$reach * $dbu}]
    for {set round 0} {$round < 20} {incr round} {
        set worst 0
        set worst_point {}
        foreach row $::rows {
            set box [$row getBBox]
            set y [expr {[$box yMin] + [$box dy] / 2}]
            for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
                set nearest 1e30
                foreach spare $::spare_boxes {
                    lassign $spare bx0 by0 bx1 by1
                    set nearest [expr {min($nearest, hypot(($bx0 + $bx1) / 2 - $x, ($by0 + $by1) / 2 - $y))}]
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_point [list $x $y]
                }
            }
        }
        if {$worst <= $reach_dbu} break
        add_cluster {*}$worst_point
    }
    set cells [expr {$::clusters * ([llength $::cluster_masters] / 2)}]
    puts [format "Spares: %d clusters, %d spare cells and %d ties, farthest row point %.1f um from a cluster" \
        $::clusters $cells $::clusters [expr {$worst / double($dbu)}]]
    global_connect
    if {$worst > $reach_dbu} {
        utl::error FLW 943 [format "A row point lies %.1f um from the nearest spare cluster" [expr {$worst / double($dbu)}]]
    }
}
