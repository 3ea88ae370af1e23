# ABRAXAS-AQ placement checks

set block [ord::get_db_block]
set failures 0

# Read the constraints again, refusing any query that matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {[llength $found] == 0} {
            utl::warn FLW 931 "%1$s $args matches nothing"
            incr ::constraint_misses
        }
        return $found
    } $query]
}
set ::constraint_misses 0
read_sdc $::env(FUNCTIONAL_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
puts "Checks: $::constraint_misses constraints match nothing"
incr failures $::constraint_misses

# Count endpoints without a constraint
with_output_to_variable setup_report {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> unconstrained
puts "Checks: $unconstrained unconstrained endpoints"
incr failures $unconstrained

# Check each macro's place, orientation and status
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        utl::warn FLW 932 "Macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
        utl::warn FLW 933 "Macro [$inst getName] faces [$inst getOrient]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::warn FLW 934 "Macro [$inst getName] leaves the core"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            utl::warn FLW 935 "Macros [$first getName] and [$second getName] overlap"
            incr failures
        }
    }
}
puts "Checks: [llength $macros] macros"

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 937 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr loose
        }
    }
}
puts "Checks: $loose supply pins on no net"
incr failures $loose

# Check that the grid and every macro supply pin are joined, leaving the cells until they are legalized
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        utl::warn FLW 936 "Supply $net: $message"
        incr failures
    }
}

if {$failures > 0} {
    utl::error FLW 930 "$failures placement checks failed"
}
puts "Checks: passed"
