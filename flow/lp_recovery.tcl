# ABRAXAS-AQ recovery after routing of LP

proc note {line} {
    puts "Recovery: $line"
    puts $::recovery_report $line
}

# The next Vt up of a master, or nothing from RVT
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match "*$from" $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Setup slack at a cell's output, worst of its corners, in ps
proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_counts {block} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] && ![regexp {^(TAP|FILL|DECAP)} [[$inst getMaster] getName]]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc record_timing {stage} {
    note ""
    note $stage
    foreach corner $::env(CORNERS) {
        note [format "  %-6s setup %8.2f ps  hold %8.2f ps  setup TNS %8.2f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
    }
    note "  slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    note "  cells by Vt: [vt_counts $::block]"
}

# Read the routed database at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RECOVERY_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set db [ord::get_db]

# Time it on its own extraction, with the constraints between two reads as in the ECO
set spef $::env(OBJECTS_DIR)/recovery.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set recovery_report [open $::env(REPORTS_DIR)/recovery.rpt w]
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
note "Recovery of $::env(RECOVERY_INPUT), setup kept $setup_margin ps above zero and hold $::env(ECO_HOLD_MARGIN) ps, or each at its start where lower"
record_timing "Before"
set start_setup [worst_slack -max]
set floor [expr {min($setup_margin, $start_setup)}]
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [worst_slack -min])}]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]

# Take the data cells only
# Registers, clock gates, the clock tree's buffers and every cell on a clock net keep their Vt, since
# a change there would move skew and hold at FF. Fill, taps and cells held by the tree scripts are left too.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [slower_master $name] eq ""} continue
    if {[regexp {^(TAP|FILL|DECAP|ICG|SDF|DFF|DHL|DLL|ASYNC)} $name]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]] > 0} {
            set on_clock 1
        }
    }
    if {$on_clock} continue
    lappend candidates $inst
}
note "Data cells that can take a slower Vt: [llength $candidates]"

# Swap in rounds, from the most slack down
# Each round moves every cell whose output keeps the round's slack one Vt up, then takes back the round's
# swaps on every path that fell under the floor, until none does.
set swapped [dict create]
foreach threshold $::env(RECOVERY_THRESHOLDS) {
    set round {}
    foreach inst $candidates {
        set name [[$inst getMaster] getName]
        set slower [slower_master $name]
        if {$slower eq ""} continue
        set slack [output_slack $inst]
        if {$slack eq "" || $slack < $threshold} continue
        $inst swapMaster [$db findMaster $slower]
        lappend round [list $inst $name]
    }
    set taken_back 0
    set round_masters [dict create]
    foreach entry $round {
        dict set round_masters [[lindex $entry 0] getName] [lindex $entry 1]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set paths [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} break
        set back 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {[dict exists $round_masters $inst_name]} {
                    [$block findInst $inst_name] swapMaster [$db findMaster [dict get $round_masters $inst_name]]
                    dict unset round_masters $inst_name
                    incr back
                }
            }
        }
        if {$back == 0} {
            utl::error FLW 971 "Recovery: paths under $floor ps hold no cell of this round"
        }
        incr taken_back $back
    }
    if {[llength $paths] > 0} {
        utl::error FLW 974 "Recovery: the round at $threshold ps still leaves paths under $floor ps"
    }

    # Take back a round that adds slew or capacitance violations, or takes hold under its floor
    # A slower cell loads its driver less, so a hold path beside it can speed up, and the cause is off that path.
    if {[sta::max_slew_violation_count] > $start_slew || [sta::max_capacitance_violation_count] > $start_cap
        || [worst_slack -min] < $hold_floor} {
        dict for {inst_name master} $round_masters {
            [$block findInst $inst_name] swapMaster [$db findMaster $master]
        }
        note "Round at $threshold ps taken back whole: it added slew or capacitance violations or took hold under $hold_floor ps"
        continue
    }
    dict for {inst_name master} $round_masters {
        dict incr swapped "$master -> [[[$block findInst $inst_name] getMaster] getName]"
    }
    note [format "Round at %s ps: %d swapped, %d taken back, worst setup %.2f ps" $threshold [llength $round] $taken_back [worst_slack -max]]
}

# Check the result and keep it
record_timing "After"
note "Swaps by master: [llength [dict keys $swapped]] kinds, [tcl::mathop::+ 0 {*}[dict values $swapped]] cells"
if {[worst_slack -max] < $floor} {
    utl::error FLW 972 "Recovery: setup [worst_slack -max] ps is under the floor of $floor ps"
}
if {[sta::max_slew_violation_count] > $start_slew || [sta::max_capacitance_violation_count] > $start_cap} {
    utl::error FLW 973 "Recovery: slew or capacitance violations grew"
}
if {[worst_slack -min] < $hold_floor} {
    utl::error FLW 975 "Recovery: hold [worst_slack -min] ps is under the floor of $hold_floor ps"
}
write_db $::env(RECOVERY_OUTPUT)
close $recovery_report
