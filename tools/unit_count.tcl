# ABRAXAS-AQ count by unit

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set top abraxas_aq
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}

set_thread_count $threads

# Read the slow corner, LVT first, then RVT and SLVT
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}

# Read the macros last, since the first library sets the time unit
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Read the technology and cell views for wire estimates
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}

# Bar the cells that the flow's synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

# Keep registers as the flow's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module as a level of its own, with the ports of its text and no optimization across them
set_keep_hierarchy -all -ports

read_rtl -top $top -arrays bits -undefined yosys68 -ignore_assertions {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Infer clock gates on register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L

file mkdir $out_dir
synthesize -effort high -provable

report_results
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/$top.v
