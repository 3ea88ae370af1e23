# ABRAXAS-AQ clock tree preparation

set block [ord::get_db_block]

# Price clock wires on M5
set_wire_rc -clock -layer M5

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
detailed_placement
puts "Clock tree: root gate at [$root_gate getLocation], clk pin at y $pin_y"

# Take the SRAM clock pins off the gated clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# their registers, so the pins are hung on the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    dict set ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
}
puts "Clock tree: [dict size $::sram_clock_nets] SRAM clock pins set aside"
