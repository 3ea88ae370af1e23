# ABRAXAS-AQ power of a routed layout on the workload's activity

# Read the typical corner, the layout and its extraction
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)

# Annotate the workload's switching activity, which its file keeps by pin name, in transitions a second
namespace eval ::so {}
set lines [split [read [set file [open $::env(ACTIVITY)]]] \n]
close $file
foreach line $lines {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
set_cmd_units -time ns
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        if {$option eq "-input_ports" && [get_property $object direction] ne "input"} continue
        set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
    }
}

# Count the pins left at the default activity
set pins 0
set defaulted 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] eq "internal" || [$pin is_pwr_gnd]} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr defaulted
            if {$defaulted <= 5} {
                puts "Default activity: [get_full_name $pin] [get_property $pin activity]"
            }
        }
    }
}
puts "Activity: $pins pins, $defaulted without the workload's activity"

report_power -digits 5
