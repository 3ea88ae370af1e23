# ABRAXAS-AQ proof netlist

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(PROOF_THREADS)

# Read the slow corner and the macros
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Keep every register, constant ones included, so that each pairs with its RTL name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top abraxas_aq -arrays bits -undefined yosys68 -ignore_assertions {*}$sources
link_design abraxas_aq

# Build fast and provable, with no inferred clock gates
file mkdir $out_dir
synthesize -effort low -period 889 -provable -stages $out_dir/stages

report_results
write_netlist $out_dir/abraxas_aq.v
