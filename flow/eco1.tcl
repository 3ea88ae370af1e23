# ABRAXAS-AQ ECO 1 on release 1.0's routed database

proc note {line} {
    puts "ECO1: $line"
    puts $::eco_report $line
}

# Extract the routed wires and read them at every corner
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc ends_under {side corner margin} {
    llength [find_timing_paths -path_delay $side -corner $corner -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
}

# Record slacks and limit faults at both corners, and return what misses its margin
proc record_timing {stage} {
    set missed {}
    note ""
    note "$stage"
    note [format "  %-6s %10s %10s %12s %10s %10s" corner setup_ps hold_ps setup_tns_ps setup_ends hold_ends]
    foreach corner $::env(CORNERS) {
        set setup_ends [ends_under max $corner $::setup_margin]
        set hold_ends [ends_under min $corner $::hold_margin]
        note [format "  %-6s %10.2f %10.2f %12.2f %10d %10d" $corner [worst_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner] $setup_ends $hold_ends]
        if {$setup_ends > 0} { lappend missed setup }
        if {$hold_ends > 0} { lappend missed hold }
    }
    set slew_room [expr {100 * [sta::max_slew_check_slack_limit]}]
    set cap_room [expr {100 * [sta::max_capacitance_check_slack_limit]}]
    note [format "  slew violations %d, least slew slack %.1f%% of its limit" [sta::max_slew_violation_count] $slew_room]
    note [format "  capacitance violations %d, least capacitance slack %.1f%% of its limit" \
        [sta::max_capacitance_violation_count] $cap_room]
    if {$slew_room < $::limit_margin || $cap_room < $::limit_margin} { lappend missed limits }
    return [lsort -unique $missed]
}

# Record the worst setup and hold slack at the new logic's ends
proc record_new_ends {stage} {
    note "$stage, at the D pins of the new and rewired registers"
    set pins {}
    foreach inst [concat $::new_flops $::changed_flops] {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==D"]
    }
    foreach corner $::env(CORNERS) {
        set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -to $pins -path_delay max -corner $corner \
            -group_path_count 1000 -endpoint_path_count 1] {get_property $path slack}]]
        set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -to $pins -path_delay min -corner $corner \
            -group_path_count 1000 -endpoint_path_count 1] {get_property $path slack}]]
        note [format "  %-6s setup %8.2f ps, hold %8.2f ps over %d pins" $corner $setup $hold [llength $pins]]
    }
}

# Record the worst ends of the whole layout at each corner
proc record_worst_ends {count} {
    foreach corner $::env(CORNERS) {
        foreach side {max min} {
            note "  worst [expr {$side eq "max" ? "setup" : "hold"}] ends at $corner"
            foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1] {
                note [format "    %8.2f ps  %s -> %s" [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

# Give each instance its master, place and signal connections
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $cells
}

# Give each signal net its pins, from a snapshot of the cells
proc net_members {cells} {
    set members [dict create]
    dict for {name state} $cells {
        foreach {pin net_name} [lindex $state 2] {
            dict lappend members $net_name $name/$pin
        }
    }
    dict map {net_name pins} $members { lsort $pins }
}

# Count the router's markers in its report
# An unreadable line stops the ECO, since a count that skipped it would pass a broken route.
proc router_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 971 "The router wrote no report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox =)} $line]} {
            utl::error FLW 972 "Unread line in $report: $line"
        }
    }
    close $file
    return $count
}

# Write an instance name as the database keeps the release's, with its brackets escaped
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 973 "No instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 974 "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [inst_centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers of a bank in the start database, by the name of their RTL source
proc bank {pattern} {
    set insts {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] == 0} {
        utl::error FLW 975 "No register matches $pattern"
    }
    return $insts
}

# Find the net of a buffer tree, of a given polarity to its root, that lies nearest a point
# The root is a port's net or a register's output, and the walk passes buffers and inverters only.
proc tree_net {root inverted point min_depth} {
    set best ""
    set best_distance 0
    set queue [list [list $root 0 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net polarity depth
        if {$polarity == $inverted && $depth >= $min_depth} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] > 0} {
                set d [distance [centroid $loads] $point]
                if {$best eq "" || $d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set flip [string match INV* $master]
            lappend queue [list $output [expr {$polarity ^ $flip}] [expr {$depth + 1}]]
        }
    }
    if {$best eq ""} {
        utl::error FLW 976 "No net of the tree from [$root getName] has the polarity asked for"
    }
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 977 "Cannot create net $name"
    }
    $net setSigType SIGNAL
    return $net
}

proc new_inst {master_name name point} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 978 "No cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 979 "Cannot create instance $name"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    return $inst
}

# Read the libraries at both corners and the start database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set db [ord::get_db]
set block [ord::get_db_block]

set eco_report [open $::env(ECO1_REPORT) w]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(ECO_LIMIT_MARGIN)
note "ECO 1 (OFFSET_LIMIT) on $::env(ECO1_START)"
note "Margins: setup $setup_margin ps, hold $hold_margin ps, slew and capacitance $limit_margin% of each limit"

# Time the start layout as sign-off does
# The parasitics go in before the constraints, whose port budgets ask for clock arrivals, and again after them.
set before_spef $::env(OBJECTS_DIR)/eco1_before.spef
read_extraction $before_spef
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $before_spef
}
record_timing "Start layout"
record_worst_ends 5

# Read the patch logic and the new registers of the patched synthesis
source $::env(ECO1_PATCH_CELLS)
set new_registers {}
set file [open $::env(ECO1_REGISTERS)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] < 6} {
        utl::error FLW 980 "Unread line in $::env(ECO1_REGISTERS): $line"
    }
    set instance [lindex $fields 2]
    if {[lindex $fields 1] eq "removed"} continue
    if {[$block findInst $instance] eq "NULL"} {
        lappend new_registers [lindex $fields 0] $instance
    }
}
close $file
note "New registers of the patched synthesis: [expr {[llength $new_registers] / 2}]"
foreach {source instance} $new_registers {
    note "  $source"
}


# Note the fill and take it out, so that new cells find free sites
proc open_layout {} {
    set ::fill {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend ::fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    global_route -start_incremental
    return [cell_snapshot $::block]
}

# Legalize the given cells with every other cell locked
proc legalize {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Put the noted fill back wherever no new cell took its sites, route the nets whose pins changed,
# fill what is left and check the result; return the rerouted nets
proc close_layout {before new_cells swapped stage} {
    set rows [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    set given {}
    foreach entry $::fill {
        lassign $entry name master_name location orient
        set master [$::db findMaster $master_name]
        lassign $location x0 y0
        set x1 [expr {$x0 + [$master getWidth]}]
        set free 1
        if {[dict exists $rows $y0]} {
            foreach span [dict get $rows $y0] {
                if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $::block $master $name]
            $inst setOrient $orient
            $inst setLocation $x0 $y0
            $inst setPlacementStatus PLACED
            incr kept
        } else {
            lappend given $name
        }
    }
    note "$stage: fill cells kept $kept, given up to new cells [llength $given]"
    lappend ::given_fill {*}$given

    # Every start cell keeps its place, and its footprint but for the threshold swaps
    set after [cell_snapshot $::block]
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            utl::error FLW 988 "The ECO removed the start cell $name"
        }
        set now [dict get $after $name]
        if {[lindex $now 1] ne [lindex $state 1]} {
            utl::error FLW 989 "The ECO moved the start cell $name"
        }
        if {[lindex $now 0] ne [lindex $state 0] && $name ni $swapped} {
            utl::error FLW 992 "The ECO resized the start cell $name"
        }
    }

    # Take the wires off the nets whose pins changed, and route them again
    set old_members [net_members $before]
    set new_members [net_members $after]
    set touched [dict create]
    dict for {net_name members} $new_members {
        if {![dict exists $old_members $net_name] || [dict get $old_members $net_name] ne $members} {
            dict set touched $net_name 1
        }
    }
    dict for {net_name members} $old_members {
        if {![dict exists $new_members $net_name]} {
            dict set touched $net_name 1
        }
    }
    set rerouted [lsort [dict keys $touched]]
    foreach net_name $rerouted {
        set net [$::block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_${stage}_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    if {![design_is_routed]} {
        utl::error FLW 990 "The ECO left nets unrouted"
    }
    set report $::env(REPORTS_DIR)/5_4_eco1_${stage}_check.rpt
    detailed_route -check_only -output_drc $report
    set violations [router_violations $report]
    note "$stage: nets rerouted [llength $rerouted], router violations $violations"
    if {$violations > 0} {
        utl::error FLW 991 "The ECO's layout has $violations router violations"
    }
    return $rerouted
}

# Time the layout on its own extraction
proc time_layout {stage} {
    read_extraction $::env(OBJECTS_DIR)/eco1_$stage.spef
    set missed [record_timing "Layout after $stage"]
    record_worst_ends 5
    record_new_ends "Layout after $stage"
    return $missed
}

# Slack of each chain flop's output before the change, so that no scan input loads a late net
set output_slack [dict create]
set file [open $::env(ECO1_CHAINS_IN)]
while {[gets $file line] >= 0} {
    set name [string map {\\ {}} [lindex [split $line] 1]]
    set pin [get_pins -quiet "[escaped $name]/QN"]
    dict set output_slack $name [expr {[llength $pin] == 1 ? [get_property $pin slack_max] : -1e9}]
}
close $file

set given_fill {}
set before [open_layout]
set start_names [dict keys $before]

# Banks and their siblings in the start database
set fabric_point [centroid [bank "u_regs.working_set\\\[*"]]
set core_point [centroid [bank "u_core_config.waiting_set\\\[*"]]
set decision_point [centroid [bank "u_back.u_decision.active_set\\\[*"]]
set result_point [centroid [bank "u_back.u_result.out_result\\\[*"]]

# Connect the patch's inputs to the nets that carry them, nearest the logic that they join
set inputs [dict create]
set port_inputs {
    hsel hsel hready hready {htrans[1]} htrans_active hwrite hwrite
    {hsize[0]} {hsize[0]} {hsize[1]} {hsize[1]} {hsize[2]} {hsize[2]} hresetn hresetn
}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend port_inputs "haddr\[$bit\]" "haddr\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend port_inputs "hwdata\[$bit\]" "hwdata_min\[$bit\]"
    lappend port_inputs "hwdata\[[expr {$bit + 8}]\]" "hwdata_max\[$bit\]"
}
foreach {port input} $port_inputs {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 981 "No port $port"
    }
    dict set inputs $input [tree_net [$bterm getNet] 0 $fabric_point 1]
}
set core_reset [pin_net [find_inst {rst_core_n$_DFF_P_}] QN]
dict set inputs waiting_reset_n [tree_net $core_reset 1 $core_point 0]
dict set inputs decision_reset_n [tree_net $core_reset 1 $result_point 0]

# Take the D pins of the changed registers off the release's logic, which now feeds the patch
set rewired {}
set read_bits {0 1 2 3 4 5 8 9 10 11 12 13}
for {set i 0} {$i < 12} {incr i} {
    set bit [lindex $read_bits $i]
    lappend rewired [find_inst "u_regs.read_data\[$bit\]\$_SDFFE_PP0P_"] "read_next\[$i\]" "read_d\[$i\]"
}
for {set i 0} {$i < 6} {incr i} {
    lappend rewired [find_inst "u_back.u_result.out_result\[[expr {26 + $i}]\]\$_DFFE_PP_"] "result_next\[$i\]" "result_d\[$i\]"
}
set outputs [dict create]
set changed_flops {}
foreach {inst input output} $rewired {
    lappend changed_flops $inst
    set d [$inst findITerm D]
    dict set inputs $input [$d getNet]
    $d disconnect
    set net [new_net "eco1_[string map {[ _ ] {}} $output]"]
    $d connect $net
    dict set outputs $output $net
}

# Make the new registers, each beside the sibling whose clock branch it takes
# The working limits get their own clock gates, which open on a write to 0x020 or on the fabric reset.
set hclk_sibling [find_inst {u_regs.data_write$_SDFF_PP0_}]
set limit_point [inst_centre [lindex [bank "u_regs.working_set\\\[7\[2-7\]\\\]*"] 0]]
set gate_siblings {}
foreach gate [bank "clockgate*"] {
    if {[pin_net $gate CLK] ne "" && [string match "*hclk*" [[pin_net $gate CLK] getName]]} {
        lappend gate_siblings $gate
    }
}
set nearest_gate ""
foreach gate $gate_siblings {
    if {$nearest_gate eq "" || [distance [inst_centre $gate] $limit_point] < [distance [inst_centre $nearest_gate] $limit_point]} {
        set nearest_gate $gate
    }
}
set limit_enable [new_net eco1_limit_enable]
dict set outputs limit_enable $limit_enable
set limit_gates {}
set added_gates {}
foreach field {min max} {
    set gate [new_inst [[$nearest_gate getMaster] getName] "eco1_clockgate_limit_$field" $limit_point]
    [$gate findITerm CLK] connect [pin_net $nearest_gate CLK]
    [$gate findITerm SE] connect [pin_net $nearest_gate SE]
    [$gate findITerm ENA] connect $limit_enable
    set gated [new_net "eco1_limit_${field}_clock"]
    [$gate findITerm GCLK] connect $gated
    dict set limit_gates $field $gated
    lappend added_gates $gate
}

# Siblings of each bank: the registers that load with exactly the new bits' enable
set sibling_banks [dict create \
    working_set [bank "u_regs.working_set\\\[7\[2-7\]\\\]*"] \
    commit_set [bank "u_regs.u_commit.commit_set\\\[*"] \
    waiting_set [bank "u_core_config.waiting_set\\\[*"] \
    active_set [bank "u_back.u_decision.active_set\\\[*"] \
    held [concat [bank "u_back.u_decision.base_held\\\[*"] [bank "u_back.u_decision.coherence_held\\\[*"] \
        [bank "u_back.u_decision.floor_held\\\[*"] [bank "u_back.u_decision.slope_held\\\[*"]] \
    limit_write [list $hclk_sibling]]
set clock_loads [dict create]

set new_flops {}
set flop_clock [dict create]
foreach {source instance} $new_registers {
    if {![regexp {^(.*)\[(\d+)\]$} $source -> base index]} {
        set base $source
        set index 0
    }
    switch -glob -- $base {
        u_regs.limit_write { set kind limit_write; set port limit_write; set bit 0 }
        u_regs.working_set { set kind working_set; set port working; set bit [expr {$index - 78}] }
        u_regs.u_commit.commit_set { set kind commit_set; set port commit; set bit [expr {$index - 78}] }
        u_core_config.waiting_set { set kind waiting_set; set port waiting; set bit [expr {$index - 78}] }
        u_back.u_decision.active_set { set kind active_set; set port active; set bit [expr {$index - 78}] }
        u_back.u_decision.min_held { set kind held; set port min_held; set bit $index }
        u_back.u_decision.max_held { set kind held; set port max_held; set bit $index }
        default { utl::error FLW 982 "The patch has no logic for the new register $source" }
    }
    if {$bit < 0 || $bit > 11} {
        utl::error FLW 983 "The new register $source lies outside OFFSET_LIMIT"
    }

    # Take a sibling branch behind a tree buffer before one straight on a gate, which drives less,
    # and of those the one with the fewest new loads
    set siblings [dict get $sibling_banks $kind]
    if {$kind eq "working_set"} {
        set field [expr {$bit < 6 ? "min" : "max"}]
        set clock [dict get $limit_gates $field]
        set sibling [lindex $siblings 0]
    } else {
        set sibling ""
        foreach candidate $siblings {
            set net [pin_net $candidate CLK]
            set on_gate [string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]
            set load [expr {1000 * $on_gate + ([dict exists $clock_loads [$net getName]] ? [dict get $clock_loads [$net getName]] : 0)}]
            if {$sibling eq "" || $load < $best_load} {
                set sibling $candidate
                set best_load $load
            }
        }
        set clock [pin_net $sibling CLK]
        dict incr clock_loads [$clock getName]
    }
    lassign [$sibling getLocation] x y
    set flop [new_inst SDFHx1_ASAP7_75t_R [escaped $instance] [list $x $y]]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [pin_net $sibling SE]
    if {$port eq "limit_write"} {
        set d_name limit_write_d
        set qn_name limit_write_n
    } else {
        set d_name "${port}_d\[$bit\]"
        set qn_name "${port}_n\[$bit\]"
    }
    set d_net [new_net "eco1_[string map {[ _ ] {}} $d_name]"]
    [$flop findITerm D] connect $d_net
    dict set outputs $d_name $d_net
    set qn_net [new_net "eco1_[string map {[ _ ] {}} $qn_name]"]
    [$flop findITerm QN] connect $qn_net
    dict set inputs $qn_name $qn_net
    lappend new_flops $flop
    dict set flop_clock $flop [expr {$kind in {working_set commit_set limit_write} ? "hclk" : "clk"}]
}
note "New registers placed on their siblings' clock branches: [llength $new_flops]"

# Make the patch logic
set patch_insts {}
set internal [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    set inst [new_inst $master "eco1_[string trim $name _]" $limit_point]
    foreach {pin net_name} $pins {
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
        } elseif {[dict exists $outputs $net_name]} {
            set net [dict get $outputs $net_name]
        } elseif {[regexp {\[} $net_name] || [lsearch -exact $patch_ports $net_name] >= 0} {
            utl::error FLW 984 "The patch's port $net_name has no net in the layout"
        } else {
            if {![dict exists $internal $net_name]} {
                dict set internal $net_name [new_net "eco1_net[string trim $net_name _]"]
            }
            set net [dict get $internal $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend patch_insts $inst
}
foreach {port direction} $patch_ports {
    set known [expr {$direction eq "input" ? [dict exists $inputs $port] : [dict exists $outputs $port]}]
    if {!$known} {
        utl::error FLW 985 "The patch's $direction $port is not connected"
    }
}
note "Patch logic cells: [llength $patch_insts], clock gates: [llength $added_gates]"

# Stitch the new registers into chains of their own clock, each after the nearest flop of such a chain
# A chain takes a new flop only where its next flop's scan input hangs straight on this flop's output,
# and the clock chains are filled to one length, so that their spread stays as the release's.
set chains [dict create]
set file [open $::env(ECO1_CHAINS_IN)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        utl::error FLW 986 "Unread line in $::env(ECO1_CHAINS_IN): $line"
    }
    dict lappend chains $chain [find_inst [string map {\\ {}} $name]]
}
close $file
set clock_flops [llength [lmap flop $new_flops {expr {[dict get $flop_clock $flop] eq "clk" ? 1 : [continue]}}]]
for {set target 0} {1} {incr target} {
    set room 0
    foreach chain {0 1 2 3 4 5 6 7} {
        incr room [expr {max(0, $target - [llength [dict get $chains $chain]])}]
    }
    if {$room >= $clock_flops} break
}
set quota [dict create 8 1000000]
foreach chain {0 1 2 3 4 5 6 7} {
    dict set quota $chain [expr {$target - [llength [dict get $chains $chain]]}]
}
foreach flop $new_flops {
    set domain_chains [expr {[dict get $flop_clock $flop] eq "hclk" ? {8} : {0 1 2 3 4 5 6 7}}]
    set point [inst_centre $flop]
    set best ""
    foreach chain $domain_chains {
        if {[dict get $quota $chain] <= 0} continue
        set members [dict get $chains $chain]
        for {set i 0} {$i < [llength $members] - 1} {incr i} {
            set member [lindex $members $i]
            set next [lindex $members [expr {$i + 1}]]
            if {[[$next findITerm SI] getNet] ne [pin_net $member QN]} continue
            set member_name [string map {\\ {}} [$member getName]]
            if {[dict exists $output_slack $member_name] && [dict get $output_slack $member_name] < 100} continue
            set d [distance [inst_centre $member] $point]
            if {$best eq "" || $d < $best_distance} {
                set best [list $chain $i]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 987 "No chain of [$flop getName]'s clock can take it"
    }
    lassign $best chain i
    set members [dict get $chains $chain]
    set member [lindex $members $i]
    set next [lindex $members [expr {$i + 1}]]
    [$flop findITerm SI] connect [pin_net $member QN]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [pin_net $flop QN]
    dict set chains $chain [linsert $members [expr {$i + 1}] $flop]
    dict incr quota $chain -1
}
set file [open $::env(ECO1_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach inst [dict get $chains $chain] {
        puts $file "$chain [escaped [$inst getName]]"
    }
    note "Scan chain $chain: [llength [dict get $chains $chain]] flops"
}
close $file

# Place the patch cells among what they connect, then legalize the new cells with every start cell locked
set new_cells [concat $new_flops $added_gates $patch_insts]
for {set round 0} {$round < 20} {incr round} {
    foreach inst [concat $added_gates $patch_insts] {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend points [$other getInst]
                }
            }
        }
        if {[llength $points] > 0} {
            $inst setLocation {*}[centroid $points]
        }
    }
}
legalize $new_cells
set rerouted [close_layout $before $new_cells {} patch]
write_db $::env(ECO1_OUTPUT)
set missed [time_layout patch]

# Repair against the release's margins: hold with new buffers in free sites, setup by threshold swaps of
# the cells on late paths, since a start cell must keep its place and footprint
set swapped {}
set repair_cells {}
if {[llength $missed] > 0} {
    note ""
    note "Repairs: [join $missed {, }]"
    set before [open_layout]
    set_dont_touch [get_cells *]
    foreach inst $new_cells {
        unset_dont_touch [get_cells [escaped [$inst getName]]]
    }
    if {"hold" in $missed} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only -skip_size_down
    }
    if {"setup" in $missed} {
        for {set pass 0} {$pass < 4} {incr pass} {
            set count 0
            foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
                    set inst [$::block findInst $name]
                    if {$inst eq "NULL"} continue
                    set master [[$inst getMaster] getName]
                    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
                    set faster [$db findMaster ${base}_ASAP7_75t_SL]
                    if {$faster eq "NULL"} continue
                    $inst swapMaster $faster
                    lappend swapped [$inst getName]
                    incr count
                }
            }
            if {$count == 0} break
        }
    }
    unset_dont_touch [get_cells *]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend repair_cells $inst
        }
    }
    legalize $repair_cells
    set rerouted [lsort -unique [concat $rerouted [close_layout $before $repair_cells $swapped repair]]]
    write_db $::env(ECO1_OUTPUT)
    set missed [time_layout repair]
}

# Record the change
note ""
set new_cells [concat $new_cells $repair_cells]
note "Cells added: [llength $new_cells] ([llength $new_flops] registers, [llength $added_gates] clock gates,\
    [llength $patch_insts] logic, [llength $repair_cells] repair buffers)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    note "  [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
note "Registers rewired at D: [llength $changed_flops]"
foreach inst $changed_flops {
    note "  [$inst getName]"
}
note "Start cells swapped to SLVT: [llength [lsort -unique $swapped]]"
foreach name [lsort -unique $swapped] {
    note "  $name"
}
note "Start cells removed: 0, moved: 0; fill cells given up to new cells: [llength $given_fill]"
note "Nets rerouted: [llength $rerouted]"
foreach net_name $rerouted {
    note "  $net_name"
}
if {[llength $missed] > 0} {
    note "Short of the margins: [join $missed {, }]"
}
close $eco_report
