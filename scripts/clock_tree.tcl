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

# Insertion at every SRAM clock pin, and the clock gates it passes, where SRAM_GATES pairs each gated SRAM with its gate
proc found {object} {
    return [expr {$object ne "" && $object ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    while {[found $net]} {
        set driver [driver_of $net]
        if {![found $driver]} {
            break
        }
        set inst [$driver getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [found [$input getNet]]} {
                lappend inputs $input
            }
        }
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $gates
}

proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [found [$output getNet]]} {
                lappend outputs $output
            }
        }
        if {[string match "*BUF*" [[$inst getMaster] getName]] || [string match "*INV*" [[$inst getMaster] getName]]} {
            foreach output $outputs {
                lappend sinks {*}[sinks_below [$output getNet]]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

if {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES) ne ""} {
    array set gate_of {}
    set own_gates {}
    foreach pair $::env(SRAM_GATES) {
        lassign [split $pair =] sram gate
        set gate_of($sram) $gate
        lappend own_gates $gate
    }
    set srams 0
    foreach inst [$block getInsts] {
        if {![string match "fakeram*" [[$inst getMaster] getName]]} {
            continue
        }
        incr srams
        set name [$inst getName]
        set pin [get_pins $name/clk]
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        set gates [gates_above [$inst findITerm clk]]
        set through [expr {[llength $gates] ? "through [join $gates {, }]" : "through no clock gate"}]
        if {$latest eq "" || $earliest eq "" || [get_property $pin clocks] eq ""} {
            puts "clock tree: SRAM $name/clk insertion N/A $through"
            puts "clock tree: FAIL: no clock reaches $name/clk"
            set failed 1
            continue
        }
        puts [format "clock tree: SRAM %s/clk insertion %.1f to %.1f ps %s" $name $earliest $latest $through]

        # Hold each gated SRAM to its own gate, which clocks nothing else, and keep every other SRAM off those gates
        if {[info exists gate_of($name)]} {
            if {[lindex $gates 0] ne $gate_of($name)} {
                puts "clock tree: FAIL: $name/clk is not clocked through $gate_of($name)"
                set failed 1
            }
        } else {
            foreach gate $gates {
                if {[lsearch -exact $own_gates $gate] >= 0} {
                    puts "clock tree: FAIL: $name/clk is clocked through $gate, an SRAM's own gate"
                    set failed 1
                }
            }
        }
    }
    foreach sram [lsort [array names gate_of]] {
        set gate_inst [$block findInst $gate_of($sram)]
        if {![found $gate_inst]} {
            puts "clock tree: FAIL: no clock gate $gate_of($sram) for $sram"
            set failed 1
            continue
        }
        set sinks [sinks_below [[$gate_inst findITerm GCLK] getNet]]
        if {$sinks ne [list $sram/clk]} {
            puts "clock tree: FAIL: $gate_of($sram) clocks [llength $sinks] pins ([join [lrange $sinks 0 3] {, }]), not $sram/clk alone"
            set failed 1
        }
    }
    puts "clock tree: $srams SRAM clock pins reported, [array size gate_of] paired with a gate of their own"
}

if {$failed} {
    exit 1
}
puts "clock tree: PASS: figures taken from $::env(ODB)"
