# ABRAXAS-AQ ECO 2 routing of the patch's nets alone

proc stop {message} {
    puts "ECO2 route: error: $message"
    exit 1
}

# Read the patched layout in a scratch session
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set patch_nets [split [string trim [read [open $::env(ECO2_NETS)]]] \n]

# Hold every other net as fixed special wiring, so that the router can neither move nor reroute it
# The router otherwise moves neighbouring wires and clock trunks whatever their wire type.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getName] in $patch_nets} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net FIXED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    $net setWireType FIXED
    incr held
}
puts "ECO2 route: $held nets held as special wiring, $shapes shapes"

# Check that exactly the patch's nets are left to route
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[lsort $open] ne [lsort $patch_nets]} {
    stop "nets left to route are {[lsort $open]}, the patch's are {[lsort $patch_nets]}"
}

# Route the patch's nets on the flow's signal layers
set_routing_layers -signal $::env(ECO2_SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(ECO2_SIGNAL_LAYERS) 0.25
global_route -congestion_iterations 30 -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO2_DRC)

set violations [detailed_route_num_drvs]
puts "ECO2 route: $violations violations after detailed routing"
if {$violations != 0} {
    stop "$violations routing violations, see $::env(ECO2_DRC)"
}
write_def $::env(ECO2_ROUTED_DEF)
