# Clock tree figures

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "clock tree: $::env(ODB)"

# Stop where no tree was built
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match "clkbuf_*" [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    puts "clock tree: clk insertion delay N/A, clk skew N/A, hclk insertion delay N/A, hclk skew N/A"
    puts "clock tree: FAIL: $::env(ODB) has no clock tree buffers, so the tree is not built yet"
    exit 1
}
puts "clock tree: $tree_buffers tree buffers"

# Time the tree at the slow corner without derates
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "clock tree: parasitics from $::env(SPEF)"
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    puts "clock tree: parasitics estimated from placement"
}

# Read insertion delay and skew at register and SRAM clock pins
set failed 0
foreach clock {clk hclk} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 1
    set report [sta::redirect_string_end]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $report -> earliest latest skew]} {
        puts $report
        puts "clock tree: FAIL: no latency of $clock in the report"
        set failed 1
        continue
    }
    puts "clock tree: $clock insertion delay $earliest to $latest ps, skew $skew ps (rising edges)"

    # Find the slowest transition at the same pins
    set sinks [all_registers -clock $clock -clock_pins]
    set slowest 0.0
    set slowest_pin ""
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
    }
    puts [format "clock tree: %s slew up to %.1f ps over %d sinks, at %s" $clock $slowest [llength $sinks] $slowest_pin]
}
if {$failed} {
    exit 1
}
puts "clock tree: PASS: figures taken from $::env(ODB)"
