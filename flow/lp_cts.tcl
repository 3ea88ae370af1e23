# ABRAXAS-AQ clock tree completion of LP

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# The leaf net with a register or gate pin nearest a point
proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match "*_clock_buffer" [$inst getName]]} continue
            if {[dict exists $::sram_gates [$inst getName]]} continue
            lassign [pin_center $iterm] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

# Clock arrival at an SRAM pin, latest at SS and earliest at FF, and its slew at SS, in ps
proc sram_arrival {pin_name} {
    estimate_parasitics -placement
    set pin [get_pins $pin_name]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]
}

# Time the tree as built, with the SRAM sinks still aside
# The derates stay off until the constraints are read again, so that arrivals compare with release 1.1's table.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
unset_timing_derate

# Read release 1.1's SRAM clock arrivals and edges
set release_arrivals [dict create]
set stream [open $::env(LP_SRAM_ARRIVALS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(u_\S+)\t([0-9.]+)\t([0-9.]+)\t([0-9.]+)$} $line -> macro_name arrival_ss arrival_ff slew_ss]} {
        dict set release_arrivals $macro_name [list $arrival_ss $arrival_ff $slew_ss]
    }
}
close $stream
set ::sram_gates [dict create]
dict for {name sink} $::sram_clock_sinks {
    lassign $sink gate_name root_name
    if {$gate_name ne ""} {
        dict set ::sram_gates $gate_name $name
    }
}

# Hang each SRAM on the register tree
# Each SRAM gets a cell of its own beside its clock pin, fed one level above the nearest leaf, as in the release.
# An ungated SRAM gets a buffer of the leaf's size there; a gated SRAM's gate takes that buffer's place and may be fed
# higher up.
set leaf_nets [dict create]
set gate_masters {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx2p67DC ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
dict for {name sink} $::sram_clock_sinks {
    lassign $sink gate_name root_name
    if {![dict exists $leaf_nets $root_name]} {
        dict set leaf_nets $root_name [register_clock_nets $block $root_name]
    }
    set macro [$block findInst $name]
    set clock_pin [$macro findITerm clk]
    set wrapper [lindex [split $name .] 0]
    if {$gate_name eq ""} {
        lassign [pin_center $clock_pin] sink_x sink_y
    } else {
        set gate [$block findInst $gate_name]
        lassign [pin_center [$gate findITerm CLK]] sink_x sink_y
    }

    # Find the leaf with a pin nearest the sink
    # Leaves that feed clock gates count too. They clock the SRAM a little ahead of its registers,
    # which suits both its read path and the hold time of its inputs.
    lassign [nearest_leaf [dict get $leaf_nets $root_name] $sink_x $sink_y] best best_distance
    if {$best eq ""} {
        utl::error FLW 941 "No register leaf of $root_name for $name"
    }
    set leaf_buffer [[net_driver $best] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    # Add the release's buffer beside the pin, on the face of the macro that holds it
    if {$gate_name eq ""} {
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${wrapper}_clock_buffer"]
        set clock_net [odb::dbNet_create $block "${wrapper}_clock"]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $clock_net
        $clock_pin connect $clock_net
        lassign [pin_center $clock_pin] pin_x pin_y
        set macro_box [$macro getBBox]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set buffer_x [expr {[$macro_box xMin] - 4 * $dbu}]
        } else {
            set buffer_x [expr {[$macro_box xMax] + 4 * $dbu}]
        }
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "Clock tree: %s on %s from %s, whose leaf %s has a pin %.1f um away" \
            $name [$buffer getName] [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
        continue
    }
    if {![dict exists $release_arrivals $name]} {
        utl::error FLW 952 "No release 1.1 arrival for $name in $::env(LP_SRAM_ARRIVALS)"
    }
    lassign [dict get $release_arrivals $name] target_ss target_ff target_slew

    # Size the gate and choose its feed, the release's feed point or up to three tree levels above it, so that the
    # SRAM's clock arrives where release 1.1's did at SS and at FF
    # A small gate fed high up can match the arrival with a slow edge, so only a slew within half (or 10 ps) of
    # release 1.1's buffer's counts; the kit's largest gate gives about 34 ps at these pins against the buffer's 27.
    # Where no size reaches it, the sharpest edge is taken.
    set feeds [list $parent]
    set feed $parent
    for {set level 0} {$level < 3} {incr level} {
        set feed_driver [net_driver $feed]
        if {$feed_driver eq "" || ![string match "BUF*" [[[$feed_driver getInst] getMaster] getName]]} break
        set feed [[[$feed_driver getInst] findITerm A] getNet]
        lappend feeds $feed
    }
    set gate_clock [$gate findITerm CLK]
    set slew_limit [expr {max(1.5 * $target_slew, $target_slew + 10)}]
    set best_fit ""
    set sharpest ""
    foreach feed $feeds {
        $gate_clock connect $feed
        foreach size $gate_masters {
            $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
            lassign [sram_arrival $name/clk] arrival_ss arrival_ff slew
            set error [expr {max(abs($arrival_ss - $target_ss), abs($arrival_ff - $target_ff))}]
            set fit [list $error $feed $size $arrival_ss $arrival_ff $slew]
            if {$slew <= $slew_limit && ($best_fit eq "" || $error < [lindex $best_fit 0])} {
                set best_fit $fit
            }
            if {$sharpest eq "" || $slew < [lindex $sharpest 5]} {
                set sharpest $fit
            }
        }
        $gate_clock disconnect
    }
    if {$best_fit eq ""} {
        puts "Clock tree: no size of $gate_name meets the slew limit of [format %.1f $slew_limit] ps, so the sharpest is taken"
        set best_fit $sharpest
    }
    lassign $best_fit error feed size arrival_ss arrival_ff slew
    $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    $gate_clock connect $feed
    puts [format "Clock tree: %s through %s (%s) from %s, whose leaf %s has a pin %.1f um away;\
        arrival SS %.1f ps (release 1.1 %.1f), FF %.1f ps (%.1f), slew SS %.1f ps (%.1f), without derates" \
        $name $gate_name $size [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}] \
        $arrival_ss $target_ss $arrival_ff $target_ff $slew $target_slew]
}
global_connect
detailed_placement

# Keep the SRAM gates as sized
# Repair after the tree must not move their delay, since each SRAM's hold rests on it.
dict for {gate_name name} $::sram_gates {
    [$block findInst $gate_name] setDoNotTouch 1
}

# Read the constraints again so that port budgets count from the built tree
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the propagated clocks, with the grade's hold repair
source $::env(LP_HOLD_REPAIR_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
