# ABRAXAS-AQ setup slack of every core-clock and fabric-clock endpoint at the slow corner, with the worst path's
# start, cell and wire delay, for the histogram by path class (scripts/slack_classes.py)
# ODB: the layout; SDC: its constraints; SPEF: its parasitics, or empty for estimates from placement;
# LIBS: the slow corner's Liberty files; SET_RC_TCL: the platform's wire RC; SLACK_MAX_PS: the widest slack kept;
# OUTPUT: the table, one endpoint a line

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built [expr {$::env(SPEF) ne ""}]
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}

set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
set out [open $::env(OUTPUT) w]
puts $out "# layout $::env(ODB), constraints $::env(SDC), parasitics $parasitics"
puts $out "group\tslack_ps\tcell_ps\twire_ps\tlevels\tspan_um\tstartpoint\tendpoint"
set count 0
foreach group {clk hclk} {
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::env(SLACK_MAX_PS) -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [expr {[get_property $path slack]}]
        # Split the data path's delay into cell arcs (into an output pin) and wires (into an input pin)
        set cell 0.0
        set wire 0.0
        set levels 0
        set previous ""
        set span 0.0
        set last_xy ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            # Distance run between the path's cells, in um
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && $iterm ne ""} {
                set xy [[$iterm getInst] getLocation]
                if {$last_xy ne ""} {
                    set span [expr {$span + (abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])) / $dbu}]
                }
                set last_xy $xy
            }
            if {$previous ne ""} {
                set step [expr {$arrival - $previous}]
                if {[get_property $pin direction] eq "output"} {
                    set cell [expr {$cell + $step}]
                    incr levels
                } else {
                    set wire [expr {$wire + $step}]
                }
            }
            set previous $arrival
        }
        puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%s\t%s" $group $slack $cell $wire $levels $span $start $end]
        incr count
    }
}
close $out
puts "slack classes: $count endpoints with setup slack under $::env(SLACK_MAX_PS) ps in $::env(OUTPUT)"
