# ABRAXAS-AQ hold buffers by place and by the pins they drive

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
foreach inst [$block getInsts] {
    if {![string match "hold*" [$inst getName]]} continue
    incr total
    set x [lindex [$inst getLocation] 0]
    if {$x < $channel_end} {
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
            dict incr by_load [expr {"hold buffer" in $first ? "hold buffer" : [join $first " + "]}]
        }
        if {$next eq "" || [llength $kinds] > 1} break
        set net $next
    }
    set ends [join [lsort -unique [lsearch -all -inline -not $kinds "hold buffer"]] " + "]
    dict incr by_end [expr {$ends eq "" ? "no load" : $ends}]
}
if {$total == 0} {
    puts "Hold buffers: none in $::env(ODB)"
}

puts [format "Hold buffers: %d in %s (luma channel below x %.1f um, back end from x %.1f um)" \
    $total [file tail $::env(ODB)] [expr {double($channel_end) / $dbu}] [expr {double($back_start) / $dbu}]]
foreach {title table} [list "by region" $by_region "by the pins each drives" $by_load "by the end of its string" $by_end] {
    puts "Hold buffers $title:"
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $table] {
        puts [format "  %5d  %s" $count $name]
    }
}
