# ABRAXAS-AQ hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW)
set out $::env(HANDOFF_DIR)
set name $::env(NAME)

# Write the abstract and the routed netlist.
# The abstract's macro takes the block's own name, so a layout of another top stops here.
if {$view eq "abstract"} {
    read_db $::env(ODB)
    set block_name [[ord::get_db_block] getName]
    if {$block_name ne $name} {
        error "the routed block is $block_name, and its views are to be named $name"
    }
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog $out/$name.v
    puts "Hand-off: $out/$name.lef and $out/$name.v"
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
set suffix [dict get {slow ss fast ff} $view]
write_timing_model -library_name ${name}_$suffix -cell_name $name $out/${name}_$suffix.lib
puts "Hand-off: $out/${name}_$suffix.lib"
