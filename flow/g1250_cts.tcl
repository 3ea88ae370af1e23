# ABRAXAS-AQ clock tree completion of the 1.25 GHz grade
#
# As the release's flow/cts.tcl, with two changes that keep hold buffers out of the west channel:
# - every SRAM is fed from one depth of the root gate's tree (G1250_SRAM_CLOCK_DEPTH buffers below the gate),
#   so that no SRAM is clocked from a leaf, after the registers that write it, and needs hold delay on its inputs;
# - hold repair mends the ends under the margin (HOLD_SLACK_MARGIN) and pads no others (G1250_HOLD_REPAIR_TCL).

set block [ord::get_db_block]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_buffer {inst} {
    string match "BUF*" [[$inst getMaster] getName]
}

# The nets from a clock net up to the first net not driven by a buffer, nearest first
proc clock_ancestors {net} {
    set chain [list $net]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend chain $net
    }
    return $chain
}

# Collect the nets of a clock net's own buffer tree that drive registers or clock gates
# The walk stops at the fine-grain clock gates, since an SRAM must see the root gate's clock unchanged.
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
            if {[regexp {^(SDF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set feeds_registers 1
            } elseif {[string match "BUF*" [$master getName]]} {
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
# Each SRAM gets a buffer of its own beside its clock pin, fed from the nearest leaf's ancestor at the set depth
# below the root gate, so that all SRAMs are clocked alike, a little ahead of the registers that write them.
set dbu [$block getDbUnitsPerMicron]
set sram_depth $::env(G1250_SRAM_CLOCK_DEPTH)
set leaf_nets [dict create]
dict for {name root_name} $::sram_clock_nets {
    if {![dict exists $leaf_nets $root_name]} {
        dict set leaf_nets $root_name [register_clock_nets $block $root_name]
    }
    set macro [$block findInst $name]
    set clock_pin [$macro findITerm clk]
    lassign [pin_center $clock_pin] pin_x pin_y
    # Find the leaf with a pin nearest the SRAM
    set best ""
    set best_distance ""
    foreach net [dict get $leaf_nets $root_name] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] || [string match "*_clock_buffer" [[$iterm getInst] getName]]} continue
            lassign [pin_center $iterm] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 951 "No register leaf of $root_name for $name"
    }

    # The leaf's ancestors up to the root gate's own net, which is the last of the chain
    set chain [clock_ancestors $best]
    if {[[lindex $chain end] getName] ne $root_name} {
        utl::error FLW 952 "The leaf [$best getName] of $name does not lead back to $root_name"
    }
    set depth [expr {min($sram_depth, [llength $chain] - 1)}]
    set parent [lindex $chain end-$depth]

    # Add the SRAM's buffer beside the pin, on the face of the macro that holds it
    set leaf_buffer [[net_driver $best] getInst]
    set wrapper [lindex [split $name .] 0]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${wrapper}_clock_buffer"]
    set clock_net [odb::dbNet_create $block "${wrapper}_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    $clock_pin connect $clock_net
    set macro_box [$macro getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - 4 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 4 * $dbu}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s on %s from %s, depth %d below the root gate, whose leaf %s has a pin %.1f um away" \
        $name [$buffer getName] [$parent getName] $depth [$best getName] [expr {double($best_distance) / $dbu}]]
}

global_connect
detailed_placement

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the propagated clocks, with the grade's hold repair
source $::env(G1250_HOLD_REPAIR_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
