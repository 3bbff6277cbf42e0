# Clock insertion delay and skew of one mode at one corner

source flow/settings.tcl
set tech $::env(TECH)
set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set work $::env(CLOCK_WORK)
set_thread_count $::env(NUM_THREADS)
set insertion_limit 3.5
set skew_limit 0.6
set label "$mode $corner"

proc fail {message} {
    global label
    puts "check_clock $label FAIL: $message"
    exit 1
}

# A clock-path slew limit in the SDC needs its own measurement at every pin of the tree, which this check
# does not make.
set channel [open constraints/$mode.sdc r]
if {[regexp {set_max_transition[^\n]*-clock_path} [read $channel]]} {
    fail "constraints/$mode.sdc limits clock-path slew, which is not measured here"
}
close $channel

# libraries of this corner
define_corners $corner
read_liberty [dict get $corner_liberty $corner]
foreach master $sram_masters {
    read_liberty $tech/${master}_TT_1p8V_25C.lib
}
if {![file exists $database]} {
    fail "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
source $tech/layer_rc_$corner.tcl

# parasitics
# A routed database is extracted with the kit's rules for the corner, once for all modes. An unrouted one is
# estimated from its global route or, before that, from placement.
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
if {$routed} {
    set rules [dict get {ss max ff min} $corner]
    set spef $work/[file rootname [file tail $database]]_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef
    }
    read_spef $spef
    set parasitics "extraction with the kit's $rules rules"
} elseif {$guided} {
    set layers [lindex $signal_layers 0]-[lindex $signal_layers end]
    set_routing_layers -signal $layers -clock $layers
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
puts "$label: [file tail $database], $parasitics"

# clock pins of registers and macros
# The tree's own delays are judged, with the SDC's OCV derates removed.
unset_timing_derate
set sinks [all_registers -clock_pins]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set macro_pins [llength [lmap pin $sinks {expr {[get_full_name [$pin instance]] in $macros ? 1 : [continue]}}]]
if {$macro_pins != 2 * [llength $macros]} {
    fail "$macro_pins SRAM clock pins among the sinks, for [llength $macros] SRAMs"
}

# insertion delay from the clock port, and skew over both clocks
foreach clock [all_clocks] {
    set count([get_full_name $clock]) 0
}
set latest -1e9
set earliest 1e9
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "[get_full_name $pin] has [llength $clocks] clocks and arrival $arrival"
    }
    set arrival [expr {$arrival - [sta::time_sta_ui [[lindex $clocks 0] time rise]]}]
    incr count([get_full_name $clocks])
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
set skew [expr {$latest - $earliest}]
puts [format "%s: insertion delay %.3f ns at %s, earliest %.3f ns at %s" \
    $label $latest $latest_pin $earliest $earliest_pin]
puts [format "%s: skew %.3f ns over %d clock pins (%s), %d of them on SRAMs" \
    $label $skew [llength $sinks] [join [lmap {clock number} [array get count] {list $clock $number}] ", "] $macro_pins]
foreach {clock number} [array get count] {
    if {!$number} {
        fail "clock $clock reaches no register"
    }
}

# The specification sets both targets at the slow corner, so the fast one is only reported.
set figures [format "insertion delay %.3f ns, skew %.3f ns" $latest $skew]
if {$corner ne "ss"} {
    puts "check_clock $label PASS: $figures, not judged at this corner"
    exit
}
set failures {}
if {$latest > $insertion_limit} {
    lappend failures [format "insertion delay %.3f ns over %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "check_clock $label PASS: $figures"
