# ABRAXAS-AQ L2 scan order on the clock tree
#
# Each chain keeps its flops and its two end flops, and is ordered again once the tree is built: a link into a flop that
# the tree clocks later than its predecessor needs hold delay in shift, so the next flop is the nearest one with a
# cost for every picosecond of later clock beyond the allowance.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::late_allowance $::env(L2_SCAN_LATE_ALLOWANCE)
set late_cost $::env(L2_SCAN_LATE_COST)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the chains as stitched after placement, and keep that order beside the new one
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
file copy -force $chains_file $::env(RESULTS_DIR)/scan_chains_placed.txt
set chains [dict create]
set stream [open $chains_file]
while {[gets $stream line] >= 0} {
    lassign $line index name
    dict lappend chains $index [$block findInst $name]
}
close $stream

# Time the clock pins on the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Count the links whose capture clock is later than the allowance, and the wire of the chain
proc chain_figures {flops arrivals} {
    set late 0
    set length 0.0
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set previous [lindex $flops [expr {$k - 1}]]
        set flop [lindex $flops $k]
        if {[dict get $arrivals $flop] - [dict get $arrivals $previous] > $::late_allowance} {
            incr late
        }
        lassign [center $previous] x0 y0
        lassign [center $flop] x1 y1
        set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
    }
    list $late $length
}

set report [open $chains_file.new w]
set totals {0 0.0 0 0.0}
dict for {index flops} $chains {
    set arrivals [dict create]
    foreach flop $flops {
        dict set arrivals $flop [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    }

    # Keep the first and last flops, whose links to the ports stay as they are, and take the cheapest next one between
    set order [list [lindex $flops 0]]
    set left [lrange $flops 1 end-1]
    while {[llength $left] > 0} {
        set current [lindex $order end]
        lassign [center $current] x0 y0
        set arrival [dict get $arrivals $current]
        set best_index -1
        set best_cost 1e30
        for {set k 0} {$k < [llength $left]} {incr k} {
            set candidate [lindex $left $k]
            lassign [center $candidate] x1 y1
            set late [expr {max(0.0, [dict get $arrivals $candidate] - $arrival - $::late_allowance)}]
            set cost [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu + $late_cost * $late}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_index $k
            }
        }
        lappend order [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
    }
    if {[llength $flops] > 1} {
        lappend order [lindex $flops end]
    }

    # Stitch QN to SI in the new order
    puts $report "$index [[lindex $order 0] getName]"
    for {set k 1} {$k < [llength $order]} {incr k} {
        set flop [lindex $order $k]
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
        puts $report "$index [$flop getName]"
    }

    lassign [chain_figures $flops $arrivals] late_before length_before
    lassign [chain_figures $order $arrivals] late_after length_after
    puts [format "Scan order: chain %d, %d flops, links into a later clock %d -> %d, wire %.0f -> %.0f um" \
        $index [llength $order] $late_before $late_after $length_before $length_after]
    lassign $totals a b c d
    set totals [list [expr {$a + $late_before}] [expr {$b + $length_before}] [expr {$c + $late_after}] [expr {$d + $length_after}]]
}
close $report
file rename -force $chains_file.new $chains_file
lassign $totals a b c d
puts [format "Scan order: all chains, links into a later clock %d -> %d, wire %.0f -> %.0f um" $a $c $b $d]

# Remove the buffers and inverters that the old links left without a load
set removed 1
set count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} continue
        if {[$inst isDoNotTouch]} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        set removed 1
        incr count
    }
}
puts "Scan order: $count buffers and inverters without a load removed"
