# ABRAXAS-AQ ECO 3 on a level's routed database

proc note {line} {
    puts "ECO3: $line"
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
# The first call records the start layout. Later calls count an end as missed only where more ends miss their
# margin than at the start, since the ECO repairs what it broke and leaves the signed-off layout's ends alone.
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
        if {![info exists ::start_ends]} {
            dict set ::first_ends $corner [list $setup_ends $hold_ends]
        } else {
            lassign [dict get $::start_ends $corner] start_setup start_hold
            if {$setup_ends > $start_setup} { lappend missed setup }
            if {$hold_ends > $start_hold} { lappend missed hold }
        }
    }
    if {![info exists ::start_ends]} {
        set ::start_ends $::first_ends
    }
    set slew_room [expr {100 * [sta::max_slew_check_slack_limit]}]
    set cap_room [expr {100 * [sta::max_capacitance_check_slack_limit]}]
    note [format "  slew violations %d, least slew slack %.1f%% of its limit" [sta::max_slew_violation_count] $slew_room]
    note [format "  capacitance violations %d, least capacitance slack %.1f%% of its limit" \
        [sta::max_capacitance_violation_count] $cap_room]
    if {$slew_room < $::limit_margin || $cap_room < $::limit_margin} { lappend missed limits }
    return [lsort -unique $missed]
}

# Record the worst setup and hold slack at the D pins of the new registers
proc record_new_ends {stage} {
    note "$stage, at the D pins of the new registers"
    set pins {}
    foreach inst $::new_flops {
        lappend pins [get_pins -of_objects [get_cells [escaped [$inst getName]]] -filter "name==D"]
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
        utl::error FLW 951 "The router wrote no report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox =)} $line]} {
            utl::error FLW 952 "Unread line in $report: $line"
        }
    }
    close $file
    return $count
}

# Write an instance name as the database keeps it, with its brackets escaped
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 953 "No instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 954 "[$inst getName]/$pin is not connected"
    }
    return $net
}

# The input on a register's output that leads to its scan successor, straight or through hold buffers
proc scan_load {successor output} {
    set iterm [$successor findITerm SI]
    for {set step 0} {$step < 8} {incr step} {
        set net [$iterm getNet]
        if {$net eq $output} {
            return $iterm
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set iterm [[$driver getInst] findITerm A]
    }
    utl::error FLW 962 "[$successor getName]'s scan input does not lead to [[[$output getFirstOutput] getInst] getName]'s output"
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

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 955 "Cannot create net $name"
    }
    $net setSigType SIGNAL
    return $net
}

proc new_inst {master_name name point} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 956 "No cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 957 "Cannot create instance $name"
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
read_db $::env(ECO3_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set db [ord::get_db]
set block [ord::get_db_block]

set eco_report [open $::env(ECO3_REPORT) w]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(ECO_LIMIT_MARGIN)
note "ECO 3 (settled counter codes) on $::env(ECO3_START)"
note "Margins: setup $setup_margin ps, hold $hold_margin ps, slew and capacitance $limit_margin% of each limit"

# Time the start layout as sign-off does
# The parasitics go in before the constraints, whose port budgets ask for clock arrivals, and again after them.
set before_spef $::env(OBJECTS_DIR)/eco3_before.spef
read_extraction $before_spef
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $before_spef
}
record_timing "Start layout"
record_worst_ends 3

# Read the patch logic and the new registers of the patched synthesis
source $::env(ECO3_PATCH_CELLS)
set new_registers [dict create]
set file [open $::env(ECO3_REGISTERS)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] < 6} {
        utl::error FLW 958 "Unread line in $::env(ECO3_REGISTERS): $line"
    }
    if {[lindex $fields 1] eq "removed"} continue
    if {[$block findInst [escaped [lindex $fields 2]]] eq "NULL"} {
        dict set new_registers [lindex $fields 0] [lindex $fields 2]
    }
}
close $file
note "New registers of the patched synthesis: [dict size $new_registers]"
if {[dict size $new_registers] != 64} {
    utl::error FLW 959 "The patched synthesis has [dict size $new_registers] new registers, where ECO 3 makes 64"
}

# Scan chains of the start layout
set chains [dict create]
set file [open $::env(ECO3_CHAINS_IN)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        utl::error FLW 960 "Unread line in $::env(ECO3_CHAINS_IN): $line"
    }
    dict lappend chains $chain [find_inst $name]
}
close $file

# Note the fill and take it out, so that new cells find free sites
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# Give a database read from DEF, as L2 with ECO 2's is, the flow's routing layers and supply connections, which
# DEF does not carry; without them new clock wires reach M8 and new fill cells hang on no supply
if {[$block getMaxRoutingLayer] < 1} {
    note "Routing layers: none in the start database, set to the flow's"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[llength [$block getGlobalConnects]] == 0} {
    note "Supply connections: none in the start database, set to the flow's"
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_route -start_incremental
set before [cell_snapshot $block]

# Add each counter's two new banks beside its second synchronizer stage, on that flop's clock branch
# The converter's loads move from the second stage to the held code. The second stage keeps its scan successor,
# which becomes the new bank's first flop.
set new_flops {}
set patch_insts {}
set enable_buffers {}
set moved_loads 0
foreach counter {results stripes} {
    set inputs [dict create]
    set outputs [dict create]
    for {set bit 0} {$bit < 16} {incr bit} {
        set stage [find_inst "u_regs.u_${counter}_sync.g_bit\[$bit\].u_sync.data_out\$_DFF_P_"]
        set sync_n [pin_net $stage QN]
        dict set inputs "sync_n\[$bit\]" $sync_n

        # Find the stage's scan successor
        set successor ""
        dict for {chain members} $chains {
            set index [lsearch -exact $members $stage]
            if {$index >= 0} {
                set successor [lindex $members [expr {$index + 1}]]
                set stage_chain $chain
                break
            }
        }
        if {$successor eq ""} {
            utl::error FLW 961 "[$stage getName] is not inside a scan chain"
        }
        set scan_load [scan_load $successor $sync_n]

        # Make the two registers under the patched synthesis's names
        set flops {}
        foreach bank {last held} {
            set source "u_regs.u_${counter}_sync.gray_${bank}\[$bit\]"
            if {![dict exists $new_registers $source]} {
                utl::error FLW 963 "The patched synthesis has no register $source"
            }
            set flop [new_inst [[$stage getMaster] getName] [escaped [dict get $new_registers $source]] [$stage getLocation]]
            [$flop findITerm CLK] connect [pin_net $stage CLK]
            set d_net [new_net "eco3_${counter}_${bank}_d_$bit"]
            [$flop findITerm D] connect $d_net
            dict set outputs "${bank}_d\[$bit\]" $d_net
            set qn_net [new_net "eco3_${counter}_${bank}_n_$bit"]
            [$flop findITerm QN] connect $qn_net
            dict set inputs "${bank}_n\[$bit\]" $qn_net
            lappend flops $flop
            lappend new_flops $flop
        }
        lassign $flops last held

        # Move the converter's loads to the held code
        foreach iterm [$sync_n getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$iterm eq $scan_load} continue
            $iterm disconnect
            $iterm connect [pin_net $held QN]
            incr moved_loads
        }

        # Stitch stage, last and held in that order ahead of the successor
        [$last findITerm SI] connect $sync_n
        [$held findITerm SI] connect [pin_net $last QN]
        $scan_load disconnect
        $scan_load connect [pin_net $held QN]
        set members [dict get $chains $stage_chain]
        set index [lsearch -exact $members $stage]
        dict set chains $stage_chain [linsert $members [expr {$index + 1}] $last $held]
    }

    # Give the bank's scan enables a buffer of their own, so that the second stages' branch keeps its load
    set bank_flops [lrange $new_flops end-31 end]
    set point [centroid $bank_flops]
    set buffer [new_inst BUFx4_ASAP7_75t_R "eco3_${counter}_scan_enable_buffer" $point]
    [$buffer findITerm A] connect [pin_net [find_inst "u_regs.u_${counter}_sync.g_bit\[0\].u_sync.data_out\$_DFF_P_"] SE]
    set enable [new_net "eco3_${counter}_scan_enable"]
    [$buffer findITerm Y] connect $enable
    foreach flop $bank_flops {
        [$flop findITerm SE] connect $enable
    }
    lappend enable_buffers $buffer

    # Make the patch logic of this counter
    set internal [dict create]
    foreach cell $patch_cells {
        lassign $cell name master pins
        set inst [new_inst $master "eco3_${counter}_[string trim $name _]" $point]
        foreach {pin net_name} $pins {
            if {[dict exists $inputs $net_name]} {
                set net [dict get $inputs $net_name]
            } elseif {[dict exists $outputs $net_name]} {
                set net [dict get $outputs $net_name]
            } elseif {[regexp {\[} $net_name] || [lsearch -exact $patch_ports $net_name] >= 0} {
                utl::error FLW 964 "The patch's port $net_name has no net in the layout"
            } else {
                if {![dict exists $internal $net_name]} {
                    dict set internal $net_name [new_net "eco3_${counter}_net[string trim $net_name _]"]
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
            utl::error FLW 965 "The patch's $direction $port is not connected"
        }
    }
}
note "New registers: [llength $new_flops], patch logic cells: [llength $patch_insts], scan enable buffers:\
    [llength $enable_buffers], converter loads moved: $moved_loads"

# Give the new registers on each clock leaf a leaf buffer of their own beside the old one, so that the old leaves keep
# their load and the registers on them their clock arrival
set leaves [dict create]
foreach flop $new_flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
}
set clock_buffers {}
dict for {leaf flops} $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 971 "The clock leaf [$leaf getName] has no driver"
    }
    set old_buffer [$driver getInst]
    set index [llength $clock_buffers]
    set buffer [new_inst [[$old_buffer getMaster] getName] "eco3_clock_buffer_$index" [centroid $flops]]
    [$buffer findITerm A] connect [pin_net $old_buffer A]
    set branch [new_net "eco3_clock_leaf_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach flop $flops {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $branch
    }
    lappend clock_buffers $buffer
    note "  clock leaf [$leaf getName]: [llength $flops] new registers on eco3_clock_leaf_$index"
}

# Write the chains with the new registers
set file [open $::env(ECO3_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach inst [dict get $chains $chain] {
        puts $file "$chain [escaped [$inst getName]]"
    }
    note "Scan chain $chain: [llength [dict get $chains $chain]] flops"
}
close $file

# Place the patch cells among what they connect, then legalize the new cells with every start cell locked
set new_cells [concat $new_flops $clock_buffers $enable_buffers $patch_insts]
for {set round 0} {$round < 20} {incr round} {
    foreach inst [concat $enable_buffers $patch_insts] {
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

    # Every start cell keeps its place, and its footprint but for the threshold swaps
    set after [cell_snapshot $::block]
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            utl::error FLW 966 "The ECO removed the start cell $name"
        }
        set now [dict get $after $name]
        if {[lindex $now 1] ne [lindex $state 1]} {
            utl::error FLW 967 "The ECO moved the start cell $name"
        }
        if {[lindex $now 0] ne [lindex $state 0] && $name ni $swapped} {
            utl::error FLW 968 "The ECO resized the start cell $name"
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
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco3_${stage}_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    if {![design_is_routed]} {
        utl::error FLW 969 "The ECO left nets unrouted"
    }
    set report $::env(REPORTS_DIR)/5_4_eco3_${stage}_check.rpt
    detailed_route -check_only -output_drc $report
    set violations [router_violations $report]
    note "$stage: nets rerouted [llength $rerouted], router violations $violations"
    if {$violations > 0} {
        utl::error FLW 970 "The ECO's layout has $violations router violations"
    }
    return $rerouted
}

# Time the layout on its own extraction
proc time_layout {stage} {
    read_extraction $::env(OBJECTS_DIR)/eco3_$stage.spef
    set missed [record_timing "Layout after $stage"]
    record_worst_ends 3
    record_new_ends "Layout after $stage"
    return $missed
}

legalize $new_cells
set rerouted [close_layout $before $new_cells {} patch]
write_db $::env(ECO3_OUTPUT)
set missed [time_layout patch]

# Repair against the level's margins: hold with new buffers in free sites, setup by threshold swaps of
# the cells on late paths, since a start cell must keep its place and footprint
set swapped {}
set repair_cells {}
if {[llength $missed] > 0} {
    note ""
    note "Repairs: [join $missed {, }]"
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    global_route -start_incremental
    set before [cell_snapshot $block]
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
                    set inst [$block findInst $name]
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
    write_db $::env(ECO3_OUTPUT)
    set missed [time_layout repair]
}

# Record the change
note ""
set new_cells [concat $new_cells $repair_cells]
note "Cells added: [llength $new_cells] ([llength $new_flops] registers, [llength $patch_insts] logic,\
    [llength $clock_buffers] clock buffers, [llength $enable_buffers] scan enable buffers, [llength $repair_cells] repair buffers)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    note "  [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
note "Start cells swapped to SLVT: [llength [lsort -unique $swapped]]"
foreach name [lsort -unique $swapped] {
    note "  $name"
}
note "Start cells removed: 0, moved: 0"
note "Nets rerouted: [llength $rerouted]"
foreach net_name $rerouted {
    note "  $net_name"
}
if {[llength $missed] > 0} {
    note "Short of the margins: [join $missed {, }]"
}
close $eco_report
