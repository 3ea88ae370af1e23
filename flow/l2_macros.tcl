# ABRAXAS-AQ L2 macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set arrangement $::env(L2_MACRO_ARRANGEMENT)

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

# Snap a coordinate down onto the placement grid
proc on_grid {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

set row_buffers {}
foreach wrapper {u_row_sram0 u_row_sram1 u_row_sram2 u_row_sram3} {
    lappend row_buffers [find_macro $block $wrapper fakeram_256x64]
}
set half_buffers {}
foreach wrapper {u_half_sram0 u_half_sram1} {
    lappend half_buffers [find_macro $block $wrapper fakeram_256x64]
}
set bs [find_macro $block u_bs_sram fakeram7_64x256]
set se [find_macro $block u_se_sram fakeram7_64x256]
set pe [find_macro $block u_pe_sram fakeram7_128x64]
lassign [macro_size [lindex $row_buffers 0]] column_width macro_height
lassign [macro_size $bs] wide_width wide_height
lassign [macro_size $pe] pe_width pe_height

# Size the luma channel for the front end's cells at the placement density, with the row halo on either side.
# The window's fan-out to four directions needs more routing than its cells need area, so the rows between
# the halos are never narrower than L2_CHANNEL_MIN.
set front_area 0.0
foreach inst [$block getInsts] {
    if {[string match "u_front?*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set front_area [expr {$front_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set channel [expr {max($::env(L2_CHANNEL_MIN), $front_area / $core_height / $::env(PLACE_DENSITY)) + 2 * $halo_x}]
set channel [expr {ceil($channel / 0.054) * 0.054}]
puts [format "Macros: front end %.1f um2, channel %.2f um, arrangement %s" $front_area $channel $arrangement]

# Stack a column of two at mid-height, one row halo on either side of each macro
set column_height [expr {2 * $macro_height + 2 * $halo_y}]
set column_bottom [expr {$core_bottom + [on_grid [expr {($core_height - $column_height) / 2}] 0.27]}]
set upper_y [expr {$column_bottom + $macro_height + 2 * $halo_y}]

# Row buffers in two facing columns of two with the luma channel between them, and the half buffers back
# to back with the east column, facing east onto the half-resolution window
set west_x $core_left
set east_x [expr {$core_left + $column_width + $channel}]
set half_x [expr {$east_x + $column_width}]
if {$arrangement eq "columns"} {
    # Stack each row-buffer column at mid-height
    set row_low_y $column_bottom
    set row_high_y $upper_y
} elseif {$arrangement eq "corners"} {
    # Put the row buffers in the corners of their columns, which opens the channel's middle to the luma pins
    set row_low_y $core_bottom
    set row_high_y [expr {$core_top - $macro_height - 0.048}]
} else {
    utl::error FLW 913 "Unknown macro arrangement $arrangement"
}
place_macro -macro_name [[lindex $row_buffers 0] getName] -location [list $west_x $row_low_y] -orientation MY
place_macro -macro_name [[lindex $row_buffers 1] getName] -location [list $west_x $row_high_y] -orientation MY
place_macro -macro_name [[lindex $row_buffers 2] getName] -location [list $east_x $row_low_y] -orientation R0
place_macro -macro_name [[lindex $row_buffers 3] getName] -location [list $east_x $row_high_y] -orientation R0
place_macro -macro_name [[lindex $half_buffers 0] getName] -location [list $half_x $column_bottom] -orientation MY
place_macro -macro_name [[lindex $half_buffers 1] getName] -location [list $half_x $upper_y] -orientation MY

# Block sums and sorted codes at the east corners, partial energies at mid-height just west of them
set wide_x [expr {$core_right - $wide_width}]
# Place BS one M4 pitch below the core's top edge, since the macro is snapped up onto the M4 tracks
set bs_y [expr {$core_top - $wide_height - 0.048}]
set pe_x [on_grid [expr {$wide_x - 2 * $halo_x - $pe_width}] 0.054]
set pe_y [expr {$core_bottom + [on_grid [expr {($core_height - $pe_height) / 2}] 0.27]}]
place_macro -macro_name [$bs getName] -location [list $wide_x $bs_y] -orientation R0
place_macro -macro_name [$se getName] -location [list $wide_x $core_bottom] -orientation R0
place_macro -macro_name [$pe getName] -location [list $pe_x $pe_y] -orientation R0

# Check that no two macros overlap
set macros [concat $row_buffers $half_buffers [list $bs $se $pe]]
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
