# SLVT share of standard cells

read_db $::env(ODB)
set limit_pct $::env(LIMIT_PCT)

# Count standard cells by Vt, leaving out macros and the cells without a function
set counts [dict create LVT 0 RVT 0 SLVT 0]
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        puts "vt share: FAIL: cell [$inst getName] of $name has no Vt suffix"
        exit 1
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
}

# Judge the SLVT share
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
    puts "vt share: FAIL: no standard cells in $::env(ODB)"
    exit 1
}
puts "vt share: $::env(ODB)"
puts "vt share: $total standard cells counted, $left_out macros, taps, fill and decap cells left out"
dict for {vt count} $counts {
    puts [format "vt share: %-4s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_pct} {
    puts [format "vt share: FAIL: SLVT is %.1f%% of cells, above %g%%" $share $limit_pct]
    exit 1
}
puts [format "vt share: PASS: SLVT is %.1f%% of cells, within %g%%" $share $limit_pct]
