# ABRAXAS-AQ ECO 2 on L2's final database

# Patch: clear the grain condition where the floor is at or above FLOOR_HI
# The decision unit computes every class bit and the offset select from three compare nets: _11602_ (F below
# FLOOR_LO), _11560_ (K at or above COH_TH, or Q at or above ACORR_TH, so not grain) and _11511_ (F at or above
# FLOOR_HI). The new rule is the old one with grain taken as grain below FLOOR_HI, so the patch drives the two
# loads of _11560_ with _11560_ | _11511_ instead, and class_held and base_held follow through the logic that is
# already there. The OR is spare_10's AO22 with each pair of inputs on one net.
set connections {
    spare_10_mux2 A1 spare_10_low _11560_
    spare_10_mux2 A2 spare_10_low _11560_
    spare_10_mux2 B1 spare_10_low _11511_
    spare_10_mux2 B2 spare_10_low _11511_
    spare_10_mux2 Y  -            eco2_not_grain
    _28799_       A  _11560_      eco2_not_grain
    _28802_       B  _11560_      eco2_not_grain
}

proc stop {message} {
    puts "ECO2: error: $message"
    exit 1
}

read_db $::env(ECO2_START)
set block [ord::get_db_block]

# Check that each spare taken exists and is unused: every input on its cluster's tie net, no output net
set spares {}
foreach {name pin old new} $connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "no cell $name in [file tail $::env(ECO2_START)]"
    }
    if {[string match spare_* $name] && $name ni $spares} {
        lappend spares $name
    }
}
foreach name $spares {
    set inst [$block findInst $name]
    regexp {^(spare_[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
            stop "spare $name is in use: input $pin is not on ${cluster}_low"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            stop "spare $name is in use: output $pin drives [$net getName]"
        }
    }
    puts "ECO2: spare $name ([[$inst getMaster] getName]) is unused"
}

# Check every pin's present net before any change
foreach {name pin old new} $connections {
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        stop "cell $name has no pin $pin"
    }
    set net [$iterm getNet]
    set present [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$present ne $old} {
        stop "$name/$pin is on $present, the patch expects $old"
    }
}

# Reconnect the pins, creating the patch's own nets
# The spares and their tie nets are kept dont_touch from synthesis on, so each is freed for its edit and kept again after.
set touched {}
foreach {name pin old new} $connections {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $new]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $new]
        $net setSigType SIGNAL
        puts "ECO2: new net $new"
    }
    set objects [list $inst $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
    puts "ECO2: $name/$pin $old -> $new"
    foreach changed [list $old $new] {
        if {$changed ne "-" && $changed ni $touched} {
            lappend touched $changed
        }
    }
}

# Remove the wiring of every net whose pins changed, which the router then draws alone
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO2: [llength $touched] nets to route: [join $touched { }]"

set out [open $::env(ECO2_NETS) w]
puts $out [join $touched \n]
close $out
write_def $::env(ECO2_DEF)
