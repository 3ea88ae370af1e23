# ABRAXAS-AQ routed ECO

proc note {line} {
    puts "ECO: $line"
    puts $::block_report $line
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

# Record slacks and limit faults, and return what misses its margin
proc record_timing {stage} {
    set missed {}
    note ""
    note "$stage"
    note [format "  %-6s %10s %10s %12s %10s %10s" corner setup_ps hold_ps setup_tns_ps setup_ends hold_ends]
    foreach corner $::env(CORNERS) {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set setup_ends [ends_under max $corner $::setup_margin]
        set hold_ends [ends_under min $corner $::hold_margin]
        note [format "  %-6s %10.2f %10.2f %12.2f %10d %10d" $corner $setup $hold \
            [total_negative_slack -max -corner $corner] $setup_ends $hold_ends]
        if {$setup_ends > 0} { lappend missed setup }
        if {$hold_ends > 0} { lappend missed hold }
    }
    set slew_faults [sta::max_slew_violation_count]
    set cap_faults [sta::max_capacitance_violation_count]
    set slew_room [expr {100 * [sta::max_slew_check_slack_limit]}]
    set cap_room [expr {100 * [sta::max_capacitance_check_slack_limit]}]
    note [format "  slew violations %d, least slew slack %.1f%% of its limit" $slew_faults $slew_room]
    note [format "  capacitance violations %d, least capacitance slack %.1f%% of its limit" $cap_faults $cap_room]
    note "  fanout violations [sta::max_fanout_violation_count]"
    if {$slew_room < $::limit_margin || $cap_room < $::limit_margin} { lappend missed limits }
    return [lsort -unique $missed]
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
        utl::error FLW 961 "The router wrote no report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox =)} $line]} {
            utl::error FLW 962 "Unread line in $report: $line"
        }
    }
    close $file
    return $count
}

# Read the router's database at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# Time the routed layout with the sign-off constraints
# The parasitics go in before the constraints, whose port budgets ask for clock arrivals, and again after them,
# since the timer keeps the nets that it reduced for those arrivals and the later port loads would miss them.
set before_spef $::env(OBJECTS_DIR)/eco_before.spef
read_extraction $before_spef
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $before_spef
}

# Judge it against the margins
set block_report [open $::env(REPORTS_DIR)/eco.rpt w]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(ECO_LIMIT_MARGIN)
note "ECO of $::env(ECO_INPUT)"
note "Margins: setup $setup_margin ps, hold $hold_margin ps, slew and capacitance $limit_margin% of each limit"
set missed [record_timing "Before"]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Keep a layout that meets every margin as it stands
if {[llength $missed] == 0} {
    note ""
    note "Nothing to change: every corner meets its margins, so the router's database is kept as it is"
    detailed_route -check_only -output_drc $drc_report
    set violations [router_violations $drc_report]
    note "Router violations: $violations"
    if {$violations > 0} {
        utl::error FLW 963 "The ECO's layout has $violations router violations"
    }
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    close $block_report
    exit
}
note ""
note "Repairs: [join $missed {, }]"

# Open the routes and note the cells as they stand
remove_fillers
global_route -start_incremental
set before [cell_snapshot $block]

# Repair limits, setup and hold against the margins
if {"limits" in $missed} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
if {"setup" in $missed} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only

# Legalize the new and resized cells with every other cell locked
set after [cell_snapshot $block]
set locked {}
dict for {name state} $after {
    if {![dict exists $before $name] || [lindex $state 0] ne [lindex [dict get $before $name] 0]} continue
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Sort the cells into added, resized, moved and removed
set after [cell_snapshot $block]
set added {}
set resized {}
set moved {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
        lappend resized $name
    } elseif {[lindex $state 1] ne [lindex [dict get $before $name] 1]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}

# Collect the nets whose pins changed, and every net of a cell that is new, resized or moved
set old_members [net_members $before]
set new_members [net_members $after]
set touched [dict create]
dict for {net_name members} $new_members {
    if {![dict exists $old_members $net_name] || [dict get $old_members $net_name] ne $members} {
        dict set touched $net_name 1
    }
}
foreach name [concat $added $resized $moved] {
    foreach {pin net_name} [lindex [dict get $after $name] 2] {
        dict set touched $net_name 1
    }
}

# Take the wires off the touched nets
set rerouted [lsort [dict keys $touched]]
foreach net_name $rerouted {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the touched nets and fill the rows again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    utl::error FLW 964 "The ECO left nets unrouted"
}

# Check the filled layout with the router's checker
detailed_route -check_only -output_drc $drc_report
set violations [router_violations $drc_report]
if {$violations > 0} {
    utl::error FLW 963 "The ECO's layout has $violations router violations"
}

# Write the database before the closing extraction, which drops the router's patches
write_db $::env(ECO_OUTPUT)

# Record the changes
note "Cells added: [llength $added]"
foreach name [lsort $added] {
    note "  $name [lindex [dict get $after $name] 0]"
}
note "Cells resized: [llength $resized]"
foreach name [lsort $resized] {
    note "  $name [lindex [dict get $before $name] 0] -> [lindex [dict get $after $name] 0]"
}
note "Cells moved: [llength $moved]"
foreach name [lsort $moved] {
    note "  $name [lindex [dict get $after $name] 0]"
}
note "Cells removed: [llength $removed]"
foreach name [lsort $removed] {
    note "  $name [lindex [dict get $before $name] 0]"
}
note "Nets rerouted: [llength $rerouted]"
foreach net_name $rerouted {
    note "  $net_name"
}
note "Router violations: $violations"

# Time the repaired layout on its own extraction
read_extraction $::env(OBJECTS_DIR)/eco_after.spef
set missed [record_timing "After"]
if {[llength $missed] > 0} {
    note "Still short of the margins: [join $missed {, }]"
}
close $block_report
