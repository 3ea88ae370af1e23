# ABRAXAS-AQ register duplication

set block [ord::get_db_block]
set least_fanout 16
set most_copies 200

# Give the worst setup slack at a pin in ps, or empty where nothing is timed through it
proc pin_slack {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
        return ""
    }
    return [format "%.1f" $slack]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pick late registers with many loads, leaving the synchronizers whole
estimate_parasitics -placement
set candidates {}
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]] || [string match "*sync_stage*" [$inst getName]]} continue
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 < $least_fanout} continue
    set slack [pin_slack [$inst getName]/QN]
    if {$slack ne "" && $slack < 0} {
        lappend candidates [list $slack $inst]
    }
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$most_copies - 1}]]
puts "Duplication: [llength $candidates] registers with $least_fanout or more loads and negative slack"

# Copy each register and hand the copy the loads on the far side of the original
set copies {}
foreach candidate $candidates {
    lassign $candidate slack inst
    set name [$inst getName]
    set net [[$inst findITerm QN] getNet]
    lassign [inst_location $inst] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_location [$iterm getInst]] load_x load_y
            lappend loads [list [expr {atan2($load_y - $y, $load_x - $x)}] $iterm $load_x $load_y]
        }
    }
    set loads [lsort -real -index 0 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_copy"]
    foreach pin {CLK D SE SI} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
            [$copy findITerm $pin] connect $pin_net
        }
    }
    set copy_net [odb::dbNet_create $block "${name}_copy_QN"]
    [$copy findITerm QN] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load angle iterm load_x load_y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $load_x
        incr sum_y $load_y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    lappend copies [list $name [$copy getName] [llength $loads] [llength $moved] $slack]
}
global_connect

# Legalize the copies and time again
if {[llength $copies] > 0} {
    detailed_placement
    estimate_parasitics -placement
}

# Record each copy with the slack of its endpoints before and after
set record [open $::env(REPORTS_DIR)/duplication.csv w]
puts $record "# Written by flow/duplicate.tcl after detailed placement; slacks are setup slacks at the slow corner"
puts $record "register,copy,loads,loads_moved,slack_before_ps,slack_after_ps,copy_slack_after_ps"
foreach entry $copies {
    lassign $entry name copy loads moved before
    set after [pin_slack $name/QN]
    set copy_after [pin_slack $copy/QN]
    puts $record "[string map {\\ {}} $name],[string map {\\ {}} $copy],$loads,$moved,$before,$after,$copy_after"
    puts "Duplication: $name slack $before ps before, $after and $copy_after ps after"
}
close $record
puts "Duplication: [llength $copies] registers copied, record in $::env(REPORTS_DIR)/duplication.csv"
