# ABRAXAS-AQ clock tree completion

set block [ord::get_db_block]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect every net below a clock net that drives register clock pins
proc register_clock_nets {block root_name} {
    set found {}
    set queue [list [$block findNet $root_name]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set feeds_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match "SDF*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set feeds_registers 1
            } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$feeds_registers} {
            lappend found $net
        }
    }
    return $found
}

# Hang each SRAM on the register tree
# Each SRAM takes the leaf net whose driver lies nearest its clock pin, so that it is clocked
# with the registers around it and its inputs keep the hold time that the library asks.
set leaf_nets [dict create]
dict for {name root_name} $::sram_clock_nets {
    if {![dict exists $leaf_nets $root_name]} {
        dict set leaf_nets $root_name [register_clock_nets $block $root_name]
    }
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [pin_center $clock_pin] pin_x pin_y
    set best ""
    set best_distance ""
    foreach net [dict get $leaf_nets $root_name] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [pin_center $iterm] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $clock_pin connect $best
    puts [format "Clock tree: %s on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
