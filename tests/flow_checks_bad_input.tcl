# Placement checks against a broken layout

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)

# Break the constraints: a misspelt port, and no delays on the results
set source [open $::env(FUNCTIONAL_SDC)]
set text [read $source]
close $source
regsub -all {\nset_output_delay \{\*\}\$core_clock [^\n]*\$result_outputs} $text "" text
append text "\nset_input_delay 10 -clock clk \[get_ports in_vlid\]\n"
set broken_sdc $::env(BROKEN_SDC)
set target [open $broken_sdc w]
puts $target $text
close $target
set ::env(FUNCTIONAL_SDC) $broken_sdc
puts "flow_checks_bad_input: constraints broken in $broken_sdc"

# Break the layout: free and turn PE, and take its VDD pin off the net
set macro [[ord::get_db_block] findInst u_pe_sram.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
[$macro findITerm VDD] disconnect
puts "flow_checks_bad_input: u_pe_sram freed, turned to R90 and cut from VDD"

# Run the checks and expect each fault to be named
set failed [catch {source $::env(CHECKS)} message]
puts "flow_checks_bad_input: the checks ended with: $message"
if {!$failed} {
    puts "FAIL: the checks passed a broken layout"
    puts "0 passed, 1 failed"
    exit 1
}
puts "flow_checks_bad_input: the checks failed as they must"
puts "1 passed, 0 failed"
