# ABRAXAS-AQ slack at the D pins of named registers
# ODB: the layout; SPEF: its parasitics at the corner; SDC: its constraints; LIBS: the corner's Liberty files;
# REGISTERS: name patterns of the registers; LABEL: the layout's name in the table

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Report each register's worst setup and hold slack at its D pin, in ps
set count 0
foreach pattern $::env(REGISTERS) {
    foreach cell [get_cells $pattern] {
        set pin [get_pins -of_objects $cell -filter "name==D"]
        set row [list $::env(LABEL) [string map {"\\" ""} [get_full_name $cell]]]
        foreach side {max min} {
            set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
            if {[llength $paths] == 0} {
                puts "register slack: error: no $side path to [get_full_name $cell]/D"
                exit 1
            }
            lappend row [format %.1f [get_property [lindex $paths 0] slack]]
        }
        puts "register slack: [join $row \t]"
        incr count
    }
}
if {$count == 0} {
    puts "register slack: error: no register matches $::env(REGISTERS)"
    exit 1
}
