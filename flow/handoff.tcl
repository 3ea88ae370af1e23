# ABRAXAS-AQ hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW)
set out $::env(HANDOFF_DIR)

# Write the abstract and the routed netlist
if {$view eq "abstract"} {
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $out/abraxas_aq.lef
    write_verilog $out/abraxas_aq.v
    puts "Hand-off: $out/abraxas_aq.lef and $out/abraxas_aq.v"
    exit
}

# Read one corner only, since a session with several gives every view the slow clock-to-output
set corner [dict get {slow SS fast FF} $view]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Write the timing model of this corner
set name [dict get {slow ss fast ff} $view]
write_timing_model -library_name abraxas_aq_$name $out/abraxas_aq_$name.lib
puts "Hand-off: $out/abraxas_aq_$name.lib"
