# Antenna views of the masters that the block places
# check_antennas takes each input pin's gate area from the LEF that the flow read, so an input pin with none is never
# judged, and a gate area on an antenna cell's pin, which has no gate, divides the ratio of every net that it protects.

read_db $::env(CHECK_DB)
set failures 0
set pins 0

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

dict for {name master} $masters {
    set antenna_cell [expr {[$master getType] eq "CORE_ANTENNACELL"}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK ANALOG}} {
            continue
        }
        incr pins
        set gate [$mterm hasDefaultAntennaModel]
        if {$antenna_cell && $gate} {
            puts "FAIL antenna     $name/[$mterm getName]: an antenna cell's pin has a gate area"
            incr failures
        } elseif {!$antenna_cell && !$gate} {
            puts "FAIL antenna     $name/[$mterm getName]: input pin without a gate area"
            incr failures
        }
    }
}

if {$pins == 0} {
    puts "FAIL antenna     no input pin found in [dict size $masters] masters"
    exit 1
}
if {$failures} {
    puts "antenna views: $failures of $pins input pins of [dict size $masters] masters fail"
    exit 1
}
puts "PASS antenna     $pins input pins of [dict size $masters] masters: a gate area on each, none on antenna cells"
