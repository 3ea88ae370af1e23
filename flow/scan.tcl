# ABRAXAS-AQ scan insertion

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the net on a port
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 921 "Port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Find or make the net on an instance pin
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drop tie cells that nothing reads any more
proc drop_idle_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match "TIE*" [[$inst getMaster] getName]]} continue
        set idle 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                    set idle 0
                }
            }
        }
        if {$idle} {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}

# Name the clock port that a clock net traces back to, through gates and buffers
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} {
        return $::clock_roots($net)
    }
    set root ""
    foreach port [$net getBTerms] {
        set root [$port getName]
    }
    if {$root eq ""} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
                foreach pin {CLK A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set root [clock_root [$input getNet]]
                        break
                    }
                }
                break
            }
        }
    }
    set ::clock_roots($net) $root
    return $root
}

# Sort instances by x (axis 0) or y (axis 1)
proc sort_by_location {insts axis} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}
}

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

if {[llength $plain_flops] > 0} {
    # Swap each flop for the scan flop of the same edge, drive and Vt
    set scan_enable [port_net $block scan_en]
    foreach inst $plain_flops {
        regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge size flavour
        set scan_master [$db findMaster SDF${edge}x${size}_$flavour]
        set name [$inst getName]
        set location [$inst getLocation]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        $scan_inst setLocation {*}$location
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
    }
    puts "Scan: swapped [llength $plain_flops] flops"

    # Hold every inferred clock gate open in scan mode, as the root gate is
    set scan_mode [port_net $block scan_mode]
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            set test_enable [$inst findITerm SE]
            if {[$test_enable getNet] ne $scan_mode} {
                $test_enable disconnect
                $test_enable connect $scan_mode
                incr gates
            }
        }
    }
    drop_idle_ties $block
    puts "Scan: $gates clock gates take scan_mode"
} elseif {[llength [[port_net $block {scan_in[0]}] getITerms]] == 0} {
    # Sort the scan flops by clock port
    set domains [dict create clk {} hclk {}]
    foreach inst [$block getInsts] {
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
            if {![dict exists $domains $root]} {
                utl::error FLW 922 "Scan flop [$inst getName] is clocked from '$root', not clk or hclk"
            }
            dict lappend domains $root $inst
        }
    }

    # Cut clk into eight vertical slices of equal count, and keep hclk whole
    set chains {}
    set by_x [sort_by_location [dict get $domains clk] 0]
    set count [llength $by_x]
    for {set i 0} {$i < 8} {incr i} {
        lappend chains [lrange $by_x [expr {$i * $count / 8}] [expr {($i + 1) * $count / 8 - 1}]]
    }
    lappend chains [dict get $domains hclk]

    # Order each chain up its western half and down its eastern half, so that it starts and ends at the south edge
    set ordered {}
    foreach chain $chains {
        set by_x [sort_by_location $chain 0]
        set half [expr {[llength $by_x] / 2}]
        set up [sort_by_location [lrange $by_x 0 [expr {$half - 1}]] 1]
        set down [lreverse [sort_by_location [lrange $by_x $half end] 1]]
        set chain [concat $up $down]

        # Keep a synchronizer's first stage off the end of a chain, since only its second stage may drive anything else
        for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
            if {![string match "*sync_stage1*" [[lindex $chain $last] getName]]} break
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend ordered $chain
    }

    # Stitch scan_in through each chain to scan_out, QN into SI
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    for {set i 0} {$i < 9} {incr i} {
        set chain [lindex $ordered $i]
        if {[llength $chain] == 0} {
            utl::error FLW 923 "Scan chain $i has no flops"
        }
        set previous [port_net $block "scan_in\[$i\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [pin_net $block $inst QN]
            puts $report "$i [$inst getName]"
        }
        set port [$block findBTerm "scan_out\[$i\]"]
        $port disconnect
        $port connect $previous
        puts "Scan: chain $i has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
    close $report
    drop_idle_ties $block
}
