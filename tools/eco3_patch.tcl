# ABRAXAS-AQ ECO 3 patch logic synthesis

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set source [lindex $argv 2]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# Read the slow corner, LVT first, then RVT and SLVT
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}

# Bar what the layout bars, and every sequential cell, since the patch is combinational
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE*}

read_rtl -top gray_hold_patch $source
link_design gray_hold_patch
read_sdc $sdc_file

file mkdir $out_dir
synthesize -effort high -provable

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
write_netlist $out_dir/gray_hold_patch.v
