# Standard-cell power of testbench windows

# Read the typical corner, the layout and its parasitics
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "window power: parasitics from $::env(SPEF)"
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    puts "window power: parasitics estimated from placement"
}

# Report each window from its dump, naming nets as well as pins
foreach {window vcd} $::env(WINDOWS) {
    puts "window power: reading $vcd"
    read_vcd -nets -scope $::env(SCOPE) $vcd
    report_power -digits 4 > $::env(REPORT_DIR)/$window.power.rpt
    puts "window power: $window reported"
}
