# ABRAXAS-AQ macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]
set halo_y $::env(MACRO_ROWS_HALO_Y)

# The rows stop 3 um short of each macro, which keeps cells clear of the pin faces so that the pins,
# one every 90 nm on a 64x256, can leave on M4 and turn up to M5 before the first cells and hold buffers
set halo_x $::env(MACRO_ROWS_HALO_X)

# Find a wrapper's macro by its instance path and master
proc find_macro {block wrapper master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "Expected one $master in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Row and half buffers
set west_column {}
set east_column {}
foreach wrapper {u_row_sram0 u_row_sram1 u_row_sram2} {
    lappend west_column [find_macro $block $wrapper fakeram_256x64]
}
foreach wrapper {u_row_sram3 u_half_sram0 u_half_sram1} {
    lappend east_column [find_macro $block $wrapper fakeram_256x64]
}
lassign [macro_size [lindex $west_column 0]] column_width macro_height

# Size the channel for the front end, which holds capture, window, decimator, filters and operands,
# at the placement density and never narrower than 12 um, with the row halo on either side
set front_area 0.0
foreach inst [$block getInsts] {
    if {[string match "u_front?*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set front_area [expr {$front_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set channel [expr {max(12.0, $front_area / $core_height / $::env(PLACE_DENSITY)) + 2 * $halo_x}]
set channel [expr {ceil($channel / 0.054) * 0.054}]
puts [format "Macros: front end %.1f um2, channel %.2f um" $front_area $channel]

# Stack each column at mid-height, one row halo on either side of each macro
set column_height [expr {3 * $macro_height + 4 * $halo_y}]
set column_bottom [expr {$core_bottom + floor(($core_height - $column_height) / 2 / 0.27) * 0.27}]
set west_x $core_left
set east_x [expr {$core_left + $column_width + $channel}]
for {set i 0} {$i < 3} {incr i} {
    set y [expr {$column_bottom + $i * ($macro_height + 2 * $halo_y)}]
    place_macro -macro_name [[lindex $west_column $i] getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [[lindex $east_column $i] getName] -location [list $east_x $y] -orientation R0
}

# Block sums and sorted codes at the east corners, partial energies on top of the sorted codes
set bs [find_macro $block u_bs_sram fakeram7_64x256]
set se [find_macro $block u_se_sram fakeram7_64x256]
set pe [find_macro $block u_pe_sram fakeram7_128x64]
lassign [macro_size $bs] wide_width wide_height
lassign [macro_size $pe] pe_width pe_height
set wide_x [expr {$core_right - $wide_width}]
# Place BS one M4 pitch below the core's top edge, since the macro is snapped up onto the M4 tracks
set bs_y [expr {$core_top - $wide_height - 0.048}]
set pe_x [expr {$core_right - $pe_width}]
set pe_y [expr {$core_bottom + $wide_height + 2 * $halo_y}]
place_macro -macro_name [$bs getName] -location [list $wide_x $bs_y] -orientation R0
place_macro -macro_name [$se getName] -location [list $wide_x $core_bottom] -orientation R0
place_macro -macro_name [$pe getName] -location [list $pe_x $pe_y] -orientation R0

# Check that no two macros overlap
set macros [concat $west_column $east_column [list $bs $se $pe]]
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            utl::error FLW 912 "Macros [$first getName] and [$second getName] overlap"
        }
    }
}
