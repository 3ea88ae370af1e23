# ABRAXAS-AQ clock tree preparation of LP

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5
set_wire_rc -clock -layer M5

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Move the root clock gate beside the clk pin
# The gate sits in the first row east of the west macro column, level with the pin,
# so that the free-running branch and the gate's input leave the pin on one short trunk.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gate_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $pin_y || [$box yMax] <= $pin_y} continue
    if {$gate_row eq "" || [$box xMin] < [[$gate_row getBBox] xMin]} {
        set gate_row $row
    }
}
set root_gate [$block findInst u_clock_gate.u_cell]
set row_box [$gate_row getBBox]
$root_gate setOrient [$gate_row getOrient]
$root_gate setLocation [$row_box xMin] [$row_box yMin]
$root_gate setPlacementStatus PLACED
puts "Clock tree: root gate at [$root_gate getLocation], clk pin at y $pin_y"

# Set the SRAM clock sinks aside
# An ungated SRAM's own clock pin is the sink, as in the release; a gated SRAM's sink is its gate's clock pin, and the
# gate moves to where the release put the SRAM's clock buffer, 4 um off the macro face that holds the clock pin.
# Both are hung on the register tree once it is built.
set ::sram_clock_sinks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    set driver [[net_driver $clock_net] getInst]
    if {[string match "ICG*" [[$driver getMaster] getName]] && $driver ne $root_gate} {
        if {[llength [$clock_net getITerms]] != 2} {
            utl::error FLW 951 "The gate [$driver getName] of [$inst getName] drives more than the SRAM's clock pin"
        }
        set gate_clock [$driver findITerm CLK]
        set macro_box [$inst getBBox]
        set pin_box [$clock_pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set gate_x [expr {[$macro_box xMin] - 4 * $dbu}]
        } else {
            set gate_x [expr {[$macro_box xMax] + 4 * $dbu}]
        }
        $driver setLocation $gate_x $pin_y
        $driver setPlacementStatus PLACED
        $clock_net setSigType CLOCK
        dict set ::sram_clock_sinks [$inst getName] [list [$driver getName] [[$gate_clock getNet] getName]]
        $gate_clock disconnect
        puts "Clock tree: [$inst getName] clocked through [$driver getName]"
    } else {
        dict set ::sram_clock_sinks [$inst getName] [list "" [$clock_net getName]]
        $clock_pin disconnect
    }
}
detailed_placement
puts "Clock tree: [dict size $::sram_clock_sinks] SRAM clock sinks set aside"
