# ABRAXAS-AQ hold buffers by place and by the pins they drive

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release 1.1's floorplan (HOLD_BUFFER_REGIONS=release) has a west channel of its own; L2's is the default
set regions [expr {[info exists ::env(HOLD_BUFFER_REGIONS)] ? $::env(HOLD_BUFFER_REGIONS) : "l2"}]
if {$regions ni {l2 release}} {
    puts "Hold buffers: FAIL: HOLD_BUFFER_REGIONS is l2 or release, not $regions"
    exit 1
}

# Bound the regions by the macros: the luma channel ends at the east row-buffer column, the back end starts at PE
set channel_end ""
set back_start ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set x [[$inst getBBox] xMin]
    if {[regexp {^u_row_sram[23]\.} $name]} {
        set channel_end [expr {$channel_end eq "" ? $x : min($channel_end, $x)}]
    } elseif {[string match "u_pe_sram.*" $name]} {
        set back_start $x
    }
}
if {$channel_end eq "" || $back_start eq ""} {
    puts "Hold buffers: FAIL: the row buffers or PE were not found in $::env(ODB)"
    exit 1
}

# Release 1.1's west channel lies between the west column's east edges and the west edges of the column that holds
# the half buffers, over the height of both columns
if {$regions eq "release"} {
    set columns [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![regexp {^u_(row|half)_sram\d} $name]} continue
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
    }
    set edges [lsort -integer [dict keys $columns]]
    if {[llength $edges] != 2} {
        puts "Hold buffers: FAIL: the row and half buffers stand in [llength $edges] columns, two expected"
        exit 1
    }
    set west [dict get $columns [lindex $edges 0]]
    set east [dict get $columns [lindex $edges 1]]
    if {[lsearch -glob $east "u_half_sram*"] < 0} {
        puts "Hold buffers: FAIL: the half buffers are not in the east column of the west macros"
        exit 1
    }
    set west_x [tcl::mathfunc::max {*}[lmap macro $west {lindex $macro 2}]]
    set east_x [tcl::mathfunc::min {*}[lmap macro $east {lindex $macro 1}]]
    set bottom [tcl::mathfunc::min {*}[lmap macro [concat $west $east] {lindex $macro 3}]]
    set top [tcl::mathfunc::max {*}[lmap macro [concat $west $east] {lindex $macro 4}]]

    # Name the side of the half buffers that their signal pins face
    set half [$block findInst [lindex [lsearch -inline -glob -index 0 $east "u_half_sram*"] 0]]
    set pin_x [[[$half findITerm clk] getBBox] xMin]
    set side [expr {abs($pin_x - $east_x) < abs($pin_x - [[$half getBBox] xMax]) ? "west" : "east"}]
    puts [format "Hold buffers: west channel from x %.3f to %.3f um and y %.3f to %.3f um; west column %s, east column %s; half buffer pins face %s" \
        [expr {double($west_x) / $dbu}] [expr {double($east_x) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] \
        [join [lmap macro $west {format "%s %s" [lindex $macro 0] [lindex $macro 5]}] ", "] \
        [join [lmap macro $east {format "%s %s" [lindex $macro 0] [lindex $macro 5]}] ", "] $side]
}

# Name the kind of pin that a load is
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match "hold*" [$inst getName]]} {
        return "hold buffer"
    } elseif {[$master isBlock]} {
        return "SRAM input"
    } elseif {[string match "SDF*" [$master getName]] && $pin eq "SI"} {
        return "scan input"
    } elseif {[string match "SDF*" [$master getName]] && $pin eq "D"} {
        return "data input"
    } elseif {[string match "SDF*" [$master getName]] && $pin eq "SE"} {
        return "scan enable"
    } elseif {[string match "ICG*" [$master getName]]} {
        return "clock gate enable"
    }
    return "other cell input"
}

# Count each hold buffer by region, by the pins it drives, and by the end of its string
set total 0
set by_region [dict create]
set by_load [dict create]
set by_end [dict create]
set by_place_load [dict create]
set by_place_end [dict create]
foreach inst [$block getInsts] {
    if {![string match "hold*" [$inst getName]]} continue
    incr total
    set x [lindex [$inst getLocation] 0]
    if {$regions eq "release"} {
        set box [$inst getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set place [expr {$center_x > $west_x && $center_x < $east_x && $center_y > $bottom && $center_y < $top ? "west channel" : "outside the channel"}]
        dict incr by_region $place
    } elseif {$x < $channel_end} {
        dict incr by_region "luma channel"
    } elseif {$x < $back_start} {
        dict incr by_region "middle"
    } else {
        dict incr by_region "back end"
    }

    # Follow the string down to its last buffer
    set kinds {}
    set net [[$inst findITerm Y] getNet]
    while {1} {
        set next ""
        set kinds {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [load_kind $iterm]
            lappend kinds $kind
            if {$kind eq "hold buffer" && $next eq ""} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend kinds "output port"
        }
        if {$net eq [[$inst findITerm Y] getNet]} {
            set first [lsort -unique $kinds]
            set load [expr {"hold buffer" in $first ? "hold buffer" : [join $first " + "]}]
            dict incr by_load $load
            if {$regions eq "release"} {
                dict incr by_place_load "$place, $load"
            }
        }
        if {$next eq "" || [llength $kinds] > 1} break
        set net $next
    }
    set ends [join [lsort -unique [lsearch -all -inline -not $kinds "hold buffer"]] " + "]
    dict incr by_end [expr {$ends eq "" ? "no load" : $ends}]
    if {$regions eq "release"} {
        dict incr by_place_end "$place, [expr {$ends eq "" ? "no load" : $ends}]"
    }
}
if {$total == 0} {
    puts "Hold buffers: none in $::env(ODB)"
}

if {$regions eq "release"} {
    puts [format "Hold buffers: %d in %s (west channel from x %.1f to %.1f um)" \
        $total [file tail $::env(ODB)] [expr {double($west_x) / $dbu}] [expr {double($east_x) / $dbu}]]
    set tables [list "by region" $by_region "by region and the pins each drives" $by_place_load \
        "by region and the end of its string" $by_place_end]
} else {
    puts [format "Hold buffers: %d in %s (luma channel below x %.1f um, back end from x %.1f um)" \
        $total [file tail $::env(ODB)] [expr {double($channel_end) / $dbu}] [expr {double($back_start) / $dbu}]]
    set tables [list "by region" $by_region "by the pins each drives" $by_load "by the end of its string" $by_end]
}
foreach {title table} $tables {
    puts "Hold buffers $title:"
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
        puts [format "  %5d  %s" $count $name]
    }
}
