# ABRAXAS-AQ layout views

read_db $::env(ODB)
write_def $::env(DEF)

# Leave the taps out of the netlist, since they have no function
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match "TAPCELL*" [$master getName]]} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(NETLIST)
puts "Views: $::env(DEF) and $::env(NETLIST)"
