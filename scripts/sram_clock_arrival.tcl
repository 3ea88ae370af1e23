# Clock arrival at the SRAM clock pins

foreach name {ODB SPEF SDC CORNER OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sram clock arrival: FAIL: $name is not set"
        exit 1
    }
}
foreach name {ODB SPEF SDC} {
    if {![file isfile $::env($name)]} {
        puts "sram clock arrival: FAIL: no file $::env($name) for $name"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    puts "sram clock arrival: FAIL: corner $corner is not SS, TT or FF"
    exit 1
}

# Read the flow's libraries of one corner; the SRAM views are typical only
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Load the routed layout with its extraction. The constraints name the slow library for the ports' driving cells,
# so drop that name and let the cell come from the corner read here.
read_db $::env(ODB)
set stream [open $::env(SDC)]
set constraints [regsub -all -line {^(set_driving_cell) -library \S+} [read $stream] {\1}]
close $stream
set corner_sdc [file rootname $::env(OUTPUT)].sdc
set stream [open $corner_sdc w]
puts $stream $constraints
close $stream
read_sdc $corner_sdc
read_spef $::env(SPEF)
unset_timing_derate
puts "sram clock arrival: $::env(ODB) at $corner with [file tail $::env(SPEF)]"

# Walk a clock pin's net up to the port, counting buffers and gates
proc clock_path {pin} {
    set stages {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        lappend stages [get_full_name $cell]
        if {[string match "ICG*" $master]} {
            set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } else {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        }
        if {[llength $input] != 1} break
        set net [get_nets -of_objects $input]
    }
    return $stages
}

# Report the rising arrival at each macro's clock pin and at the registers of the gated clock
set output [open $::env(OUTPUT) w]
puts $output "macro\tcorner\tarrival_ps\tslew_ps\tstages\tpath"
set count 0
foreach cell [get_cells -hierarchical *] {
    if {![string match "fakeram*" [get_property $cell ref_name]]} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set stages [clock_path $pin]
    set name [get_full_name $cell]
    puts $output [format "%s\t%s\t%.1f\t%.1f\t%d\t%s" $name $corner $arrival $slew [llength $stages] [join [lreverse $stages] " > "]]
    puts [format "sram clock arrival: %-20s %7.1f ps, slew %5.1f ps, %d stages from the port" $name $arrival $slew [llength $stages]]
    incr count
}
close $output
if {$count != 9} {
    puts "sram clock arrival: FAIL: $count SRAM macros found, 9 expected"
    exit 1
}

# Give the register latency range beside them
sta::redirect_string_begin
report_clock_latency -clocks clk -digits 1
set report [sta::redirect_string_end]
if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $report -> earliest latest skew]} {
    puts "sram clock arrival: clk insertion $earliest to $latest ps over every clk sink at $corner"
}
puts "sram clock arrival: $count macros written to $::env(OUTPUT)"
