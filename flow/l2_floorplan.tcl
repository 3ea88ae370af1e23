# ABRAXAS-AQ L2 outline

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the cells that the layout must not use, since the floorplan's timing repair runs before the placement steps bar them
set_dont_use $::env(DONT_USE_CELLS)

# Find the placement site
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add up cells and macros as synthesized
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "fakeram_256x64"} {
            set macro_height [expr {double([$master getHeight]) / $dbu}]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Count the growth of the scan swap, which follows right after the floorplan
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge size flavour]} {
        set scan_master [$db findMaster SDF${edge}x${size}_$flavour]
        set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set cell_area [expr {$cell_area + $scan_growth}]

# Size the core for the starting utilization, taps included
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set utilization $::env(START_UTILIZATION)
set aspect $::env(CORE_ASPECT_RATIO)
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width [expr {$core_height * $aspect}]

    # Two end caps per row segment, with four macro columns cutting each row, and one tap every 25 um
    set rows [expr {int($core_height / $row_height)}]
    set tap_count [expr {$rows * (10 + int($core_width / 25.0))}]
}

# Round up to the placement grid
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "Floorplan: the synthesized cells ask for a core of %.3f x %.3f um" $core_width $core_height]

# Take the outline frozen at RTL freeze, and report the utilization that it gives
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
    lassign $::env(FROZEN_CORE_SIZE) core_width core_height
    set start_utilization [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]
    puts [format "Floorplan: frozen core %.3f x %.3f um, starting utilization %.1f%%" $core_width $core_height [expr {100 * $start_utilization}]]
}

# Check the core height against a column of two row buffers with their halos
set column_height [expr {2 * $macro_height + 4 * $::env(MACRO_ROWS_HALO_Y)}]
puts [format "Floorplan: cells %.1f um2 (scan growth %.1f), macros %.1f um2, %d taps" $cell_area $scan_growth $macro_area $tap_count]
puts [format "Floorplan: core %.3f x %.3f um, macro column %.2f um" $core_width $core_height $column_height]
if {$core_height < $column_height} {
    utl::error FLW 901 [format "Core height %.2f um is short of the macro column's %.2f um" $core_height $column_height]
}

# Leave a margin of 40 sites and 8 rows round the core for the pins
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# Keep the spare cells, whose outputs are open, through the floorplan's removal of dead logic and its tie repair
set spares 0
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match "spare_*_low" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "Floorplan: $spares spare cells kept as they are"
