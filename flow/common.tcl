# Procedures shared by the OpenROAD stages

source flow/settings.tcl
# trial settings
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
set run $::env(RUN)
set tech $::env(TECH)
source $tech/cells.tcl
source $tech/site.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $run/reports

proc read_physical {} {
    global technology_lef cell_lefs sram_masters tech
    read_lef $technology_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $sram_masters {
        read_lef $tech/$master.lef
    }
}

# Both corners take the SRAMs' typical view, which the SDC derates.
proc read_libraries {} {
    global corner_liberty sram_masters tech
    define_corners {*}[dict keys $corner_liberty]
    dict for {corner liberty} $corner_liberty {
        read_liberty -corner $corner $liberty
        foreach master $sram_masters {
            read_liberty -corner $corner $tech/${master}_TT_1p8V_25C.lib
        }
    }
}

# A constraint that matches nothing stops the run. The flow leaves scan enable free, so that the shift paths
# between neighbouring flops are timed and get hold repair in the same runs as the functional ones.
proc read_constraints {} {
    global func_sdc tech dont_use_cells corner_liberty
    set ::scan_enable_free 1
    set ::flow_corners [dict size $corner_liberty]
    utl::teeStringBegin
    read_sdc $func_sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages found]} {
        utl::error FLW 1 "$func_sdc: $found"
    }
    foreach corner [dict keys $corner_liberty] {
        source $tech/layer_rc_$corner.tcl
    }
    set_dont_use $dont_use_cells
}

proc load_stage {database} {
    global run signal_layers clock_layers
    read_libraries
    read_db $run/$database
    read_constraints
    set layers [lindex $signal_layers 0]-[lindex $signal_layers end]
    set_routing_layers -signal $layers -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
}

# Verilog and SPEF cannot tell a net from an instance of the same name, nor read brackets inside a name that has no
# escapes. The clock tree names each buffer's net after the buffer, and port buffers carry the port's bit in their
# names. The nets behind such names lose their parasitics between extraction and timing, the clock trunk among them.
proc mend_names {} {
    set block [ord::get_db_block]
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^[^\\]*\[[^]]*\].} [$inst getName]]} {
            $inst rename [regsub -all {[][]} [$inst getName] _]
        }
        dict set used [$inst getName] 1
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[regexp {^[^\\]*\[[^]]*\].} $name]} {
            set name [regsub -all {[][]} $name _]
        }
        if {[dict exists $used $name]} {
            set name ${name}_net
        }
        if {$name ne [$net getName]} {
            $net rename $name
        }
    }
}

# Legalization inside a repair, with the macros and their channels held as hard placement blockages. Channels hold
# only taps, diodes and the buffers of macro pins, but the legalization of the global route's diodes and repair moved
# logic into the corner of the west channel below the band, where the global route has no tracks to reach it: one
# nor2_1 moved 73 um there and reached its load through 5.3 mm of guides around the macro row. Cells that stood in a
# channel before, with the same master (a dictionary from name to master), keep their place, and so do the clock
# tree's buffers and gates, whose balance rests on where they stand. New and resized cells are legalized outside. The
# die-edge strip beyond each macro stays open: the global route stage's repair buffers nets that the route led round a
# macro row there, and 109 such buffers found no site within reach of the band.
proc hold_placement {existing} {
    global macro_channel
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
            lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $margin)}] \
                [expr {$north ? [$box yMin] - $margin : [$box yMin]}] [expr {min([$core xMax], [$box xMax] + $margin)}] \
                [expr {$north ? [$box yMax] : [$box yMax] + $margin}]]
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $existing [$inst getName]]
                || [dict get $existing [$inst getName]] ne [[$inst getMaster] getName]} {
            continue
        }
        set output [$inst getFirstOutput]
        set hold [expr {[$inst findITerm GCLK] ne "NULL" || ($output ne "NULL" && [$output getNet] ne "NULL"
            && [[$output getNet] getSigType] eq "CLOCK")}]
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                set hold 1
            }
        }
        if {$hold} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set blockages [lmap keepout $keepouts {odb::dbBlockage_create $block {*}$keepout}]
    puts "placement held: [llength $held] cells in the channels and the clock tree"
    return [list $blockages $held]
}

proc release_placement {state} {
    lassign $state blockages held
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Should the held cells still leave the placement illegal, the legalization runs again without the blockages, and
# says so.
proc legalize_outside_channels {existing} {
    set state [hold_placement $existing]
    set failed [catch {detailed_placement} message]
    release_placement $state
    if {$failed} {
        puts "legalization outside the channels failed ($message), so it runs again without them"
        detailed_placement
    } elseif {[catch {check_placement} message]} {
        puts "legalization outside the channels left the placement illegal ($message), so it runs again without them"
        detailed_placement
    }
}

# The constraints hold test_mode at 0, and the design repair leaves a net that it reads as constant, so each design
# repair runs with that case analysis lifted. Without it, the test-mode input's net (301 fF behind a buf_2) read 1.2 to
# 2.4 ns of slew once routed, against 0.75 ns.
# A margin, in per cent, tightens the slew and capacitance limits that the repair aims for.
proc repair_design_all {{margin 0}} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports test_mode]
}

# Name to master of every placed cell.
proc placed_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

proc save_stage {name} {
    global run
    write_db $run/$name.odb
}

# Utilization as the floorplan counts it: cells and taps over the core outside the macros and their channels.
proc band_utilization {} {
    global macro_channel
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round($macro_channel * $dbu)}]
    set free [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set width [expr {min([$core xMax], [$box xMax] + $margin) - max([$core xMin], [$box xMin] - $margin)}]
            set height [expr {min([$core yMax], [$box yMax] + $margin) - max([$core yMin], [$box yMin] - $margin)}]
            set free [expr {$free - double($width) * $height}]
        } else {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$cells / $free}]
}

# Late clock arrival at the slow corner on a pin, or nothing where no propagated clock reaches it.
proc pin_clock_arrival {pin} {
    global setup_corner
    sta::worst_slack_cmd max
    set latency ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] && $corner eq $setup_corner} {
            set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            if {$latency eq "" || $arrival > $latency} {
                set latency $arrival
            }
        }
    }
    $paths finish
    return $latency
}

# The same on each register and macro clock pin, clock gates left out.
proc clock_arrivals {{pattern *}} {
    sta::worst_slack_cmd max
    set pins [sta::all_registers -clock_pins]
    foreach inst [get_cells -quiet u_core.*.u_sram] {
        lappend pins {*}[get_pins -quiet [get_full_name $inst]/clk*]
    }
    # by name: the pin handles' own text holds their addresses, whose order changes from run to run
    set named {}
    foreach pin $pins {
        dict set named [get_full_name $pin] $pin
    }
    set arrivals {}
    foreach name [lsort [dict keys $named]] {
        set pin [dict get $named $name]
        if {![string match $pattern $name]
            || [string match *clkp* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
            continue
        }
        set latency [pin_clock_arrival $pin]
        if {$latency ne ""} {
            dict set arrivals [get_full_name $pin] $latency
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Insertion delay and skew of the tree at the slow corner.
proc report_clock_tree {stage} {
    global run
    set arrivals [clock_arrivals]
    set latencies [lsort -real [dict values $arrivals]]
    set macro_latencies [lmap {pin latency} $arrivals {expr {[string match *u_sram/* $pin] ? $latency : [continue]}}]
    set summary [format "%s clock tree: insertion %.3f ns, skew %.3f ns over %d sinks, macros %.3f to %.3f ns" $stage \
        [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies] \
        [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    set channel [open $run/reports/${stage}_clock.txt w]
    puts $channel $summary
    dict for {pin latency} $arrivals {
        puts $channel [format "%8.3f %s" $latency $pin]
    }
    close $channel
    puts $summary
}

# Worst paths at the slow corner, and the worst slack less the stage's margin.
proc report_stage {stage margin} {
    global run setup_corner
    set report $run/reports/$stage.txt
    report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $report
    report_design_area >> $report
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set summary [format "%s: worst slack %.3f ns, total negative slack %.3f ns, margin %.2f ns, worst less margin %.3f ns" \
        $stage $worst $total $margin [expr {$worst - $margin}]]
    if {[[[ord::get_db_block] getCoreArea] dx] > 0} {
        append summary [format ", utilization %.1f%%" [expr {100 * [band_utilization]}]]
    }
    set channel [open $run/reports/$stage.summary w]
    puts $channel $summary
    close $channel
    puts $summary
}

# A net whose guides are gone takes its pins' box, 10 um wider, on every signal layer.
proc reroute_net {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]]} {
        return
    }
    box_guides $net
}

# A net's pins' box, 10 um wider, as its guides on met2 and above (a clock net: on the clock layers), and a box round
# each pin on met1 and met2 for the pin's access. With the box on met1 too, the detailed route took met1 for the trunk
# net from the west channel to the band's centre (1,015 um of met1, about 0.5 ns at ss).
proc box_guides {net} {
    global signal_layers clock_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$net getTermBBox]
    set die [$block getDieArea]
    set layers [lrange $signal_layers 1 end]
    if {[$net getSigType] eq "CLOCK"} {
        set layers $clock_layers
    }
    set margin [expr {10 * $dbu}]
    set guide [odb::Rect]
    $guide init [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
        [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $net $layer $layer $guide 0
    }

    # pin access
    set reach [expr {5 * $dbu}]
    set pins [lmap term [$net getITerms] {$term getBBox}]
    foreach term [$net getBTerms] {
        lappend pins [$term getBBox]
    }
    foreach pin $pins {
        set access [odb::Rect]
        $access init [expr {max([$die xMin], [$pin xMin] - $reach)}] [expr {max([$die yMin], [$pin yMin] - $reach)}] \
            [expr {min([$die xMax], [$pin xMax] + $reach)}] [expr {min([$die yMax], [$pin yMax] + $reach)}]
        foreach name [lrange $signal_layers 0 1] {
            set layer [[ord::get_db_tech] findLayer $name]
            odb::dbGuide_create $net $layer $layer $access 0
        }
    }
}

# The band's rows between the macro rows, from the macros' edges, with each channel's half of the way to the rows.
proc band_rows {} {
    global macro_channel
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set low [$core yMin]
    set high [$core yMax]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$box yMax] < $middle} {
                set low [expr {max($low, [$box yMax])}]
            } else {
                set high [expr {min($high, [$box yMin])}]
            }
        }
    }
    set margin [expr {round($macro_channel / 2 * [$block getDbUnitsPerMicron])}]
    return [list [expr {$low - $margin}] [expr {$high + $margin}]]
}

# A net whose pins all stand in the band, and whose guides the global route led out of it by more than the given
# distance, or a clock net led that far beyond its pins anywhere, takes its pins' box as its guides. With clocks 0,
# clock nets are left alone.
proc straighten_band_nets {distance {clocks 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [band_rows] band_low band_high
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || ![llength [$net getGuides]] || (!$clocks && [$net getSigType] eq "CLOCK")} {
            continue
        }
        set pins [$net getTermBBox]
        if {[$pins yMin] < $band_low || [$pins yMax] > $band_high} {
            continue
        }
        set x1 [$pins xMin]
        set y1 [$pins yMin]
        set x2 [$pins xMax]
        set y2 [$pins yMax]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        set beyond [expr {max([$pins xMin] - $x1, $x2 - [$pins xMax], [$pins yMin] - $y1, $y2 - [$pins yMax])}]
        set leaves [expr {$y1 < $band_low || $y2 > $band_high}]
        if {$beyond > $distance * $dbu && ($leaves || [$net getSigType] eq "CLOCK")} {
            puts [format "straight guides for %s, led %.0f um beyond its pins" [$net getName] [expr {$beyond / $dbu}]]
            $net clearGuides
            reroute_net $net
            incr count
        }
    }
    puts "$count nets take straight guides"
}
