# ABRAXAS-AQ skew among the bits of the Gray-coded counts at their first synchronizer stages
# ODB: the routed layout; SPEF: its parasitics at the corner; SDC: its functional constraints; LIBS: the corner's
# Liberty files; LABEL: the layout's name and corner in the report
#
# A step of a count reaches bit i's first stage at its clk edge plus the data arrival at D, and that stage samples
# at its hclk edge plus the clock arrival at CLK. Bit i's offset is the difference. The spread runs from the
# earliest offset of any bit (earliest data, latest clock) to the latest (latest data, earliest clock), rise and
# fall, with the constraints' derates: how far apart in time two steps of one count can look to the synchronizers.

foreach name {ODB SPEF SDC LIBS LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "gray skew: error: $name is not set"
        exit 1
    }
}
foreach name {ODB SPEF SDC} {
    if {![file isfile $::env($name)]} {
        puts "gray skew: error: no file $::env($name) for $name"
        exit 1
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Take one pin's earliest or latest arrival over both edges, and refuse a pin that no clock reaches
proc arrival {pin side edges} {
    set values {}
    foreach edge $edges {
        set value [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            puts "gray skew: error: no $side $edge arrival at [get_full_name $pin]"
            exit 1
        }
        lappend values $value
    }
    return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
}

# Walk back from a pin through cells of one input (inverters and buffers) to the cell that has more
proc driving_register {pin} {
    for {set step 0} {$step < 8} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return [get_full_name $cell]
        }
        set pin $inputs
    }
    return ""
}

foreach counter {results stripes} {
    set early {}
    set late {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set source [get_cells -quiet "u_${counter}_counter.gray\\\[$bit\\\]*"]
        set stage [get_cells -quiet "u_regs.u_${counter}_sync.g_bit\\\[$bit\\\].u_sync.sync_stage1*"]
        if {[llength $source] != 1 || [llength $stage] != 1} {
            puts "gray skew: error: $counter bit $bit has [llength $source] source and [llength $stage] first-stage registers"
            exit 1
        }
        set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
        set clock [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]
        if {[driving_register $data] ne [get_full_name $source]} {
            puts "gray skew: error: $counter bit $bit: [get_full_name $data] is not driven by its Gray register"
            exit 1
        }
        lappend early [expr {[arrival $data min {rise fall}] - [arrival $clock max rise]}]
        lappend late [expr {[arrival $data max {rise fall}] - [arrival $clock min rise]}]
    }
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    puts [format "gray skew: %s\t%s\t%.1f\t%.1f\t%.1f" $::env(LABEL) $counter $first $last [expr {$last - $first}]]
}
