# Procedures shared by the OpenROAD stages

source flow/settings.tcl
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
# tree's buffers and gates, whose balance rests on where they stand. New and resized cells are legalized outside.
proc hold_placement {existing} {
    global macro_channel
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $margin)}] \
                [expr {max([$core yMin], [$box yMin] - $margin)}] [expr {min([$core xMax], [$box xMax] + $margin)}] \
                [expr {min([$core yMax], [$box yMax] + $margin)}]]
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
    detailed_placement
    release_placement $state
    if {[catch {check_placement} message]} {
        puts "legalization outside the channels left the placement illegal ($message), so it runs again without them"
        detailed_placement
    }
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
    set arrivals {}
    foreach pin [lsort -unique $pins] {
        if {![string match $pattern [get_full_name $pin]]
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

# ECO rounds
proc report_misses {label} {
    set summary [format "%s: setup %.3f ns (total %.3f ns), hold %.3f ns, %d slew, %d capacitance and %d antenna misses" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [check_antennas]]
    puts $summary
}

# Returns the master of each placed cell, so that the round can tell new and resized cells from the rest.
proc eco_begin {} {
    global tie_cell
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    remove_fillers
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    global global_route_adjustments
    dict for {layer adjustment} $global_route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    return $masters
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

# A net's pins' box, 10 um wider, as its guides on every signal layer.
proc box_guides {net} {
    global signal_layers
    set block [ord::get_db_block]
    set box [$net getTermBBox]
    set die [$block getDieArea]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set guide [odb::Rect]
    $guide init [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
        [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
    foreach name $signal_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $net $layer $layer $guide 0
    }
}

# New and resized cells are legalized with the rest locked, and the incremental global route gives the nets of those
# cells new guides. Every other net keeps its guides from the global route stage: a full global route in the ECO led
# the scheduler's nets round a macro row by other ways, and the setup miss went from -2.910 ns to -5.365 ns.
proc eco_place_and_guide {masters} {
    set block [ord::get_db_block]
    set locked {}
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize_outside_channels $masters
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    set open 0
    set wired 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr open
        } else {
            incr wired
        }
        if {![llength [$net getGuides]]} {
            incr unguided
        }
    }
    puts "after the incremental global route: $wired nets keep their wires, $open have none, $unguided have no guides"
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

# Every signal net's wire goes, antennas are repaired on the kept guides, and the detailed router routes the whole
# block from its guides. Routed among the kept wires of the rest, 545 repaired nets still had 266 markers after eleven
# passes, 74 nets of a hold round 10 after 26, and the antenna round on detailed wires stalled at 438 markers. The
# clock nets keep their wires and lose their guides, so that the router leaves them as they are (a clock net of a
# register that the repair resized has no wire, and keeps its guides from the incremental route): the repair read
# their latencies from the extraction, and a run that routed them again turned a hold pass into -0.123 ns at ff on a
# class gate's branch.
proc eco_route {{antenna_margin 10} {antenna_iterations 3} {route 1}} {
    global run cell_prefix fill_cells straighten_distance
    set block [ord::get_db_block]
    set count 0
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "detailed route of every signal net from its guides, $count wires taken off, [llength $clock_nets] clock nets kept"

    # Diodes take free sites, every placed cell keeps its place, and the clock nets sit the repair out as special nets.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    foreach net $clock_nets {
        $net setSpecial
    }
    repair_antennas ${cell_prefix}diode_2 -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    foreach net $clock_nets {
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    straighten_band_nets $straighten_distance 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
                && ![llength [$net getGuides]]} {
            puts "[$net getName] has no guides and takes its pins' box"
            reroute_net $net
        }
    }
    # With route 0, the caller saves the round's database for a route stage of its own.
    if {$route} {
        eco_detailed_route
    }
}

# The detailed route of a round, its fill and its checks. With split_passes, the route stops after that many passes and
# a second route goes on from its wires, with every routed clock net given its pins' box as guides first. The clock
# nets keep their wires and have no guides in the first route, so that it leaves them as they are; but two runs of the
# fourth round stopped with a C++ exception (vector<bool>::_M_fill_insert) in the router's first pass of the kind that
# it starts from the guides of the nets at its markers, and the second route gives the clock nets guides for it.
# With allow_markers, a route that ends with markers returns their count, and the caller saves the database for
# mend_route.
proc eco_detailed_route {{split_passes 0} {allow_markers 0}} {
    global run fill_cells eco_route_end_passes
    set block [ord::get_db_block]
    if {$split_passes > 0} {
        detailed_route -output_drc $run/reports/eco_route_drc.rpt -droute_end_iter [expr {$split_passes - 1}] -verbose 1
        set channel [open $run/reports/eco_route_drc.rpt]
        set markers [regexp -all {violation type} [read $channel]]
        close $channel
        puts "route stopped after $split_passes passes with $markers markers"
        if {$markers} {
            set guided 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"
                        && ![llength [$net getGuides]]} {
                    box_guides $net
                    incr guided
                }
            }
            puts "$guided routed clock nets take their pins' box as guides"
            # The router keeps the last route's count of passes unless it is given again.
            detailed_route -output_drc $run/reports/eco_route_drc.rpt -droute_end_iter $eco_route_end_passes -verbose 1
        }
    } else {
        detailed_route -output_drc $run/reports/eco_route_drc.rpt -verbose 1
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # routing check
    set channel [open $run/reports/eco_route_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
        }
    }
    puts "after detailed route: $markers markers, $unrouted unrouted nets"
    if {$allow_markers && !$unrouted} {
        return $markers
    }
    if {$markers || $unrouted} {
        write_db $run/unfinished_route.odb
        utl::error FLW 2 "The ECO's route left $markers markers and $unrouted unrouted nets (database in unfinished_route.odb)."
    }
    return 0
}

# The nets named at the markers of a route's report lose their wires, take their pins' box as guides where they have
# none, and are routed again among the kept wires of the rest. A clock net whose pins span more than clock_span um
# keeps its wire: the trunks' latency is the tree's. The fourth round's route stopped changing for its last 45 passes
# at 59 markers on 41 nets (runs/routing.rst); routed again so, they were clean after 11 passes.
proc mend_route {report passes clock_span} {
    global run
    set block [ord::get_db_block]
    set names [marker_nets $report]
    set kept 0
    if {[llength $names]} {
        set span [expr {$clock_span * [$block getDbUnitsPerMicron]}]
        set torn 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set box [$net getTermBBox]
            if {[$net getSigType] eq "CLOCK" && [$box dx] + [$box dy] > $span} {
                puts "clock net $name keeps its wire"
                incr kept
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {![llength [$net getGuides]]} {
                box_guides $net
            }
            incr torn
        }
        puts "markers on [llength $names] nets: $torn of them lose their wires and are routed again"
        detailed_route -output_drc $run/reports/eco_mend_drc.rpt -droute_end_iter $passes -verbose 1
        set report $run/reports/eco_mend_drc.rpt
    }
    set channel [open $report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    # A marker that stays beside a kept clock wire, such as a resized cell's pin legalized under it, takes that clock
    # net's wire off too in one more mend.
    if {$markers && $kept && $clock_span < 1e9} {
        puts "$markers markers left beside kept clock wires: one more mend, in which the clock nets lose their wires too"
        return [mend_route $report $passes 1e9]
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
        }
    }
    puts "after the mend: $markers markers, $unrouted unrouted nets"
    if {$markers || $unrouted} {
        write_db $run/unfinished_route.odb
        utl::error FLW 6 "The mend left $markers markers and $unrouted unrouted nets (database in unfinished_route.odb)."
    }
}

# Each net's pins, with the place and master of each pin's cell, so that a round can tell the nets whose pins it changed
# or moved.
proc net_connections {} {
    set connections [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set connections [$net getName] [net_pins $net]
    }
    return $connections
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

# A clock net whose far loads see a slew over the SDC's limit at the slow corner gets a repeater of its driver's master,
# halfway between the driver and the farthest load, which then drives the loads that miss. The control trunk's
# one net runs 1.76 mm along the band to the four branches, and its far branch saw 1.40 ns at ss against 0.75 ns.
proc split_clock_trunks {} {
    global clock_trunk_slew
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set late {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max] \
                    > $clock_trunk_slew} {
                lappend late $term
            }
        }
        if {$driver eq "NULL" || ![llength $late]} {
            continue
        }
        lassign [$driver getAvgXY] found x0 y0
        set farthest {}
        set distance -1
        foreach term $late {
            lassign [$term getAvgXY] found x y
            set d [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$d > $distance} {
                set distance $d
                set farthest [list $x $y]
            }
        }
        lassign $farthest x1 y1
        set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        set master [[[$driver getInst] getMaster] getName]
        set pins [lmap term $late {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
        set name [$net getName]_repeater
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins -location $location \
            -buffer_name $name -net_name ${name}_net
        # The command appends a number to both names.
        set repeater_net [[lindex $late 0] getNet]
        $repeater_net setSigType CLOCK
        set repeater [[$repeater_net getFirstOutput] getInst]
        puts [format "clock net %s: %s at (%.1f, %.1f) drives %d loads over %.2f ns on %s" [$net getName] \
            [$repeater getName] {*}$location [llength $late] $clock_trunk_slew [$repeater_net getName]]
    }
}

# The driver of a register's clock net whose clock pins see more than the given slew at the slow corner takes the next
# stronger clock buffer. Sign-off limits clock-pin slew at tt to 150 ps, which is about 0.24 ns at ss on these nets.
proc upsize_clock_leaves {} {
    global clock_leaf_slew_ss clock_tree_buffers
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]
                || [$clock getNet] eq "NULL"} {
            continue
        }
        if {[get_property [get_pins [$inst getName]/CLK] slew_max] > $clock_leaf_slew_ss} {
            foreach term [[$clock getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    dict set drivers [[$term getInst] getName] [[$clock getNet] getName]
                }
            }
        }
    }
    dict for {name net} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $clock_tree_buffers $master]
        if {$index < 0 || $index == [llength $clock_tree_buffers] - 1} {
            puts "clock net $net: its driver $name ($master) has no stronger clock buffer"
            continue
        }
        set stronger [lindex $clock_tree_buffers [expr {$index + 1}]]
        replace_cell [get_cells $name] [lindex [get_lib_cells $stronger] 0]
        puts "clock net $net: $name from $master to $stronger"
    }
}

# The round's route: the nets whose pins it changed or moved lose their wires and are routed again from the incremental
# global route's guides, while every other net keeps its wire and its guides. The router then routes only the nets
# without wires, and may tear up a kept one that it has guides for: with the guides of the kept nets taken off, the
# router could not move them, and its markers stalled near 160 after fourteen passes. Should markers be left after a
# set of passes, the nets that they name lose their wires and are routed again. Then antennas are repaired on the
# detailed wires, with every placed cell held, and the nets that took a diode are routed again the same way.
proc eco_route_changed {before} {
    global run cell_prefix fill_cells eco_antenna_rounds
    set block [ord::get_db_block]
    set guides [net_guides]
    set changed [route_changed_nets $before]
    puts "detailed route of the $changed nets that the round changed"
    route_until_clean $guides

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
        set violations [check_antennas]
        if {!$violations} {
            break
        }
        set before [net_connections]
        repair_antennas ${cell_prefix}diode_2 -iterations 1 -ratio_margin 10
        set changed [route_changed_nets $before]
        puts "antenna round $round: $violations nets over the ratio, $changed nets take diodes and are routed again"
        route_until_clean $guides
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set markers [llength [marker_nets $run/reports/eco_final_drc.rpt]]
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
        }
    }
    puts "after detailed route: markers on $markers nets, $unrouted unrouted nets, [check_antennas] antenna misses"
    if {$markers || $unrouted} {
        utl::error FLW 3 "The last round's route left markers on $markers nets and $unrouted unrouted nets."
    }
}

# The changed nets routed among the kept wires for a number of passes, then the nets at any markers left routed again
# (mend_route), then fill and supplies. In the sixth round's first trial, the tear-up of every net near the first
# attempt's 36 markers (route_until_clean) took 374 nets off and started again from 5,881 markers.
proc eco_route_and_mend {before passes} {
    global run fill_cells eco_mend_passes eco_mend_clock_span
    set changed [route_changed_nets $before]
    puts "detailed route of the $changed nets that the round changed"
    detailed_route -output_drc $run/reports/eco_route_drc.rpt -droute_end_iter $passes -verbose 1
    mend_route $run/reports/eco_route_drc.rpt $eco_mend_passes $eco_mend_clock_span
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "after the route: [check_antennas] antenna misses"
}

# Every net's guides, by name, as layer names and boxes.
proc net_guides {} {
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set list {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            if {$via eq "NULL"} {
                set via [$guide getLayer]
            }
            lappend list [list [[$guide getLayer] getName] [$via getName] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax]]
        }
        if {[llength $list]} {
            dict set guides [$net getName] $list
        }
    }
    return $guides
}

# The nets named in a detailed-route marker report.
proc marker_nets {report} {
    if {![file exists $report]} {
        utl::error FLW 4 "$report is missing"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        dict set nets $name 1
    }
    if {[regexp {violation type} $text] && ![dict size $nets]} {
        utl::error FLW 5 "$report has markers that name no net"
    }
    return [dict keys $nets]
}

# Each attempt runs a set of passes. Where markers are left, every net whose guides from before the round reach within
# a margin of a marker loses its wire, so that the next attempt routes the spot afresh; torn-up nets without guides
# take back their guides, or their pins' box. The last attempt runs up to the full count of passes.
proc route_until_clean {guides} {
    global run eco_route_passes eco_route_attempts eco_route_last_passes eco_tear_margin
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set margin [expr {round($eco_tear_margin * [$block getDbUnitsPerMicron])}]
    set report $run/reports/eco_final_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        set passes [expr {$attempt == $eco_route_attempts ? $eco_route_last_passes : $eco_route_passes}]
        detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
        set names [marker_nets $report]
        if {![llength $names] || $attempt == $eco_route_attempts} {
            break
        }
        set boxes {}
        set channel [open $report]
        foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
                [read $channel]] {
            set dbu [$block getDbUnitsPerMicron]
            lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
        }
        close $channel
        set torn [dict create]
        foreach name $names {
            dict set torn $name 1
        }
        dict for {name list} $guides {
            foreach guide $list {
                lassign $guide layer via gx1 gy1 gx2 gy2
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {$gx1 < $x2 && $gx2 > $x1 && $gy1 < $y2 && $gy2 > $y1} {
                        dict set torn $name 1
                        break
                    }
                }
                if {[dict exists $torn $name]} {
                    break
                }
            }
        }
        set count 0
        foreach name [dict keys $torn] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            incr count
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {[llength [$net getGuides]]} {
                continue
            }
            if {[dict exists $guides $name]} {
                foreach guide [dict get $guides $name] {
                    lassign $guide layer via x1 y1 x2 y2
                    set box [odb::Rect]
                    $box init $x1 $y1 $x2 $y2
                    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
                }
            } else {
                reroute_net $net
            }
        }
        puts "route attempt $attempt ($passes passes) left [llength $boxes] markers on [llength $names] nets;\
            $count nets near them lose their wires and are routed again"
    }
}

# Nets whose pins changed against the given connections lose their wires, and nets with neither wires nor guides take
# their pins' box. Returns the count of changed nets.
proc route_changed_nets {before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} [net_connections] {
        set net [$block findNet $name]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr count
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
                && ![llength [$net getGuides]]} {
            reroute_net $net
        }
    }
    return $count
}

# A buffer chain between a driver and loads that all stand in the band, with buffers outside it. The global route stage
# led such nets round a macro row through the die-edge or macro channels, and its design repair put long-wire buffers
# along that way, so that the chain now runs that way whatever the router does. The chain's buffers are the ones that
# the flow's repairs named (wire, place, rebuffer, split, max_cap, load_slew); hold, port and clock buffers stay.
proc chain_buffer {inst} {
    return [expr {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
        && [regexp {^(wire|place|rebuffer|split|max_cap|load_slew)\d} [$inst getName]]}]
}

proc detoured_chains {min_excess} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [band_rows] band_low band_high
    set chains {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL" || [chain_buffer [$driver getInst]]} {
            continue
        }
        set stack [list $net]
        set buffers {}
        set ends [list $driver]
        set length 0
        while {[llength $stack]} {
            set next [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set box [$next getTermBBox]
            set length [expr {$length + [$box dx] + [$box dy]}]
            foreach term [$next getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[chain_buffer $inst]} {
                    lappend buffers $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend stack [$output getNet]
                        }
                    }
                } elseif {![regexp {diode} [[$inst getMaster] getName]]} {
                    lappend ends $term
                }
            }
            if {[llength [$next getBTerms]]} {
                set ends {}
                break
            }
        }
        if {![llength $buffers] || ![llength $ends]} {
            continue
        }
        set inside 1
        set xs {}
        set ys {}
        foreach term $ends {
            lassign [$term getAvgXY] found x y
            if {!$found || $y < $band_low || $y > $band_high} {
                set inside 0
            }
            lappend xs $x
            lappend ys $y
        }
        if {!$inside} {
            continue
        }
        # the chain's nets' pin boxes, summed, beyond the box of its driver and end loads
        set direct [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
            - [tcl::mathfunc::min {*}$ys]}]
        set excess [expr {($length - $direct) / double($dbu)}]
        set outside 0
        foreach inst $buffers {
            set box [$inst getBBox]
            if {[$box yMax] < $band_low || [$box yMin] > $band_high} {
                incr outside
            }
        }
        if {$outside && $excess > $min_excess} {
            lappend chains [list [$net getName] [lmap inst $buffers {$inst getName}] $excess]
        }
    }
    return $chains
}

# The buffers of each detoured chain go, and the design repair that follows buffers the chain's one net again along
# its pins' tree in the band. This runs ahead of the incremental global route, whose merge of the removed buffers'
# routes stops (GRT-0703); the chain's net then loses its wire and its guides, and renew_nets gives it new ones inside
# the incremental route. Returns the chains' drivers (pins).
proc unwind_detoured_chains {min_excess} {
    set block [ord::get_db_block]
    set names {}
    set drivers {}
    foreach chain [detoured_chains $min_excess] {
        lassign $chain net buffers excess
        puts [format "detoured chain from %s, %.0f um beyond its ends' box: %d buffers go (%s)" $net $excess \
            [llength $buffers] [join $buffers { }]]
        lappend names {*}$buffers
        lappend drivers [[$block findNet $net] getFirstOutput]
    }
    # remove_buffers with no names takes every buffer of the block.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    foreach driver $drivers {
        set net [$driver getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    puts "[llength $names] buffers of [llength $drivers] detoured chains removed"
    return $drivers
}

# The nets on the given driver pins are made again under their own names, inside the incremental global route, so that
# its end routes them: a net that lost its guides before the incremental route started took none from it, even with
# its driver taken off and put back, and took its pins' box (1,074 x 653 um across the south macro row for one merged
# chain net, with 54 of the route's 295 markers). A new net with the same pins takes guides like any that the repair
# makes.
proc renew_nets {drivers} {
    set block [ord::get_db_block]
    foreach driver $drivers {
        set old [$driver getNet]
        set name [$old getName]
        set type [$old getSigType]
        set terms [$old getITerms]
        set new [odb::dbNet_create $block "${name}_renewed"]
        $new setSigType $type
        foreach term $terms {
            $term disconnect
        }
        odb::dbNet_destroy $old
        foreach term $terms {
            $term connect $new
        }
        $new rename $name
    }
    puts "[llength $drivers] nets made again for the incremental global route"
}

# Each given driver's net: its guides' box against its pins' box (um).
proc report_net_guides {drivers} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    foreach driver $drivers {
        set net [$driver getNet]
        set pins [$net getTermBBox]
        set guides [$net getGuides]
        if {![llength $guides]} {
            puts "[$net getName]: no guides, pins' box [format %.0f [expr {[$pins dx] / $dbu}]] x\
                [format %.0f [expr {[$pins dy] / $dbu}]] um"
            continue
        }
        set x1 [$pins xMin]
        set y1 [$pins yMin]
        set x2 [$pins xMax]
        set y2 [$pins yMax]
        foreach guide $guides {
            set box [$guide getBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        puts [format "%s: %d guides in %.0f x %.0f um, pins' box %.0f x %.0f um" [$net getName] [llength $guides] \
            [expr {($x2 - $x1) / $dbu}] [expr {($y2 - $y1) / $dbu}] [expr {[$pins dx] / $dbu}] [expr {[$pins dy] / $dbu}]]
    }
}

# A macro output whose net loads it with more than the given capacitance at the slow corner takes a buffer beside its
# pin, outside the macro, which then drives the net. The design repair leaves macro outputs alone: the SRAMs' dout
# pins allow 27.56 fF, and the routed nets of two of them read 109.6 and 48.5 fF, one of them led 200 um away from
# its one load by the router.
proc buffer_macro_outputs {capacitance} {
    global macro_output_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            utl::teeStringBegin
            report_net -corner ss -digits 5 [get_full_name [get_nets -of_objects [get_pins [$inst getName]/[[$term getMTerm] getName]]]]
            set text [utl::teeStringEnd]
            if {![regexp {Total capacitance: ([0-9.]+)(-[0-9.]+)?} $text found total upper]} {
                utl::error FLW 3 "no capacitance for [$net getName]"
            }
            if {$upper ne ""} {
                set total [string range $upper 1 end]
            }
            if {$total <= $capacitance || [$net getITermCount] + [$net getBTermCount] < 2} {
                continue
            }
            # the pin's nearest edge of the macro, and 3 um outside it
            lassign [$term getAvgXY] found x y
            set offset [expr {3 * $dbu}]
            set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
            set location [lindex [list [list [expr {[$box xMin] - $offset}] $y] [list [expr {[$box xMax] + $offset}] $y] \
                [list $x [expr {[$box yMin] - $offset}]] [list $x [expr {[$box yMax] + $offset}]]] $side]
            set location [lmap value $location {expr {double($value) / $dbu}}]
            set name [$net getName]
            insert_buffer -buffer_cell $macro_output_buffer -net [get_nets -of_objects [get_pins [$inst getName]/[[$term getMTerm] getName]]] \
                -location $location -buffer_name macro_output -net_name macro_output_net
            puts [format "macro output %s/%s: %.1f fF, buffered at (%.1f, %.1f)" [$inst getName] [[$term getMTerm] getName] \
                [expr {$total * 1000}] {*}$location]
            incr count
        }
    }
    puts "$count macro outputs buffered"
}

# Clock pins of registers and macros at the slow corner without the SDC's derates, which scale every cell and net of
# the tree by the same late factor, so that the figures compare with the clock tree check's.
proc clock_pin_arrivals {} {
    global clock_late_derate
    set arrivals [dict create]
    dict for {pin latency} [clock_arrivals] {
        dict set arrivals $pin [expr {$latency / $clock_late_derate}]
    }
    return $arrivals
}

# The driver of each clock pin's net, and the pins that it drives.
proc clock_leaf_groups {arrivals} {
    set groups [dict create]
    dict for {name latency} $arrivals {
        set pin [get_pins $name]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver ne ""} {
            dict lappend groups [get_full_name [$driver instance]] $latency
        }
    }
    return $groups
}

# The input of a clock cell that the clock passes through: a buffer's A, a clock gate's CLK.
proc clock_input_pin {inst} {
    foreach name {A CLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

proc report_clock_pins {label {arrivals ""}} {
    if {$arrivals eq ""} {
        set arrivals [clock_pin_arrivals]
    }
    set latencies [lsort -real [dict values $arrivals]]
    puts [format "%s: clock pins %.3f to %.3f ns, skew %.3f ns, %d pins" $label [lindex $latencies 0] \
        [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies]]
}

# Early leaves: a clock buffer ahead of the leaf driver of each group of clock pins whose earliest pin is below the
# window and whose latest leaves room, until the window holds or the passes run out. On the third round's extraction
# the window was 2.775 to 3.564 ns, the credit counters' gated leaves of clk_ctrl at its early end.
proc delay_early_clock_leaves {low high passes} {
    global clock_delay_buffer
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set count 0
        set arrivals [clock_pin_arrivals]
        report_clock_pins "early leaves, before pass $pass" $arrivals
        dict for {driver latencies} [clock_leaf_groups $arrivals] {
            set earliest [tcl::mathfunc::min {*}$latencies]
            set latest [tcl::mathfunc::max {*}$latencies]
            if {$earliest >= $low || $latest > $high - 0.15} {
                continue
            }
            set inst [get_cells $driver]
            set input [clock_input_pin $inst]
            if {$input eq ""} {
                continue
            }
            set db_inst [sta::sta_to_db_inst $inst]
            set location [lmap value [lrange [[$db_inst findITerm [get_name $input]] getAvgXY] 1 2] \
                {expr {double($value) / [$block getDbUnitsPerMicron]}}]
            insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets -of_objects $input] -load_pins [list $input] \
                -location $location -buffer_name clock_delay -net_name clock_delay_net
            [[$db_inst findITerm [get_name $input]] getNet] setSigType CLOCK
            incr count
            puts [format "clock leaf %s (%.3f to %.3f ns): a delay buffer ahead of it" $driver $earliest $latest]
        }
        puts "early leaves, pass $pass: $count delay buffers"
        if {!$count} {
            break
        }
    }
}

# Late leaves: a clock net that drives at least the given number of clock buffers, one of which drives a pin over the
# window, is split: a copy of its driver, on the same input, takes the half of its loads that lies east or west of the
# median, whichever holds the later pins. On the third round's extraction the clk branch taps drove 16 leaf buffers of
# clkbuf_16 each, at 0.36 ns of slew, and their leaves held the pins over 3.47 ns.
proc split_late_clock_taps {high fanout} {
    global clock_gate_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [clock_pin_arrivals]
    report_clock_pins "before the clock balance" $arrivals
    set groups [clock_leaf_groups $arrivals]
    set taps [dict create]
    dict for {driver latencies} $groups {
        if {[tcl::mathfunc::max {*}$latencies] <= $high} {
            continue
        }
        set input [clock_input_pin [get_cells $driver]]
        if {$input eq ""} {
            continue
        }
        set parent [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"] 0]
        if {$parent ne ""} {
            dict lappend taps [get_full_name [$parent instance]] [tcl::mathfunc::max {*}$latencies]
        }
    }
    set count 0
    set gated 0
    dict for {tap late} $taps {
        set inst [sta::sta_to_db_inst [get_cells $tap]]
        set master [$inst getMaster]
        # A clock gate behind late leaves drives them through a clock buffer of the strongest kind beside it.
        if {[$inst findITerm GCLK] ne "NULL" && [[[$inst findITerm GCLK] getNet] getITermCount] > 3} {
            set net [[$inst findITerm GCLK] getNet]
            set location [lmap value [lrange [[$inst findITerm GCLK] getAvgXY] 1 2] {expr {double($value) / $dbu}}]
            insert_buffer -buffer_cell $clock_gate_buffer -net [get_nets -of_objects [get_pins $tap/GCLK]] \
                -location $location -buffer_name clock_gate_drive -net_name clock_gate_drive_net
            set gate_net [[$inst findITerm GCLK] getNet]
            $gate_net setSigType CLOCK
            foreach term [$gate_net getITerms] {
                if {[$term isInputSignal]} {
                    [[[$term getInst] getFirstOutput] getNet] setSigType CLOCK
                }
            }
            incr gated
            puts [format "clock gate %s (latest leaf %.3f ns): a %s drives its %d loads" $tap \
                [tcl::mathfunc::max {*}$late] $clock_gate_buffer [expr {[$net getITermCount] - 1}]]
            continue
        }
        if {![regexp {clkbuf_\d+$} [$master getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        set loads {}
        foreach term [[$output getNet] getITerms] {
            if {$term ne $output} {
                lassign [$term getAvgXY] found x y
                lappend loads [list $x $term]
            }
        }
        if {[llength $loads] < $fanout} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set half [expr {[llength $loads] / 2}]
        set west [lrange $loads 0 [expr {$half - 1}]]
        set east [lrange $loads $half end]
        # the half with the latest leaf
        set worst -1
        set side $east
        foreach part [list $west $east] {
            foreach load $part {
                set leaf [[[lindex $load 1] getInst] getName]
                if {[dict exists $groups $leaf] && [tcl::mathfunc::max {*}[dict get $groups $leaf]] > $worst} {
                    set worst [tcl::mathfunc::max {*}[dict get $groups $leaf]]
                    set side $part
                }
            }
        }
        set pins [lmap load $side {get_pins [[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]}]
        set xs [lmap load $side {lindex $load 0}]
        set ys [lmap load $side {lindex [[lindex $load 1] getAvgXY] 2}]
        set location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]
        insert_buffer -buffer_cell [$master getName] -net [get_nets [[$output getNet] getName]] -load_pins $pins \
            -location $location -buffer_name ${tap}_split -net_name ${tap}_split_net
        # The new buffer hangs on the tap's output: move its input to the tap's input, beside the tap.
        set split_net [[lindex $side 0 1] getNet]
        $split_net setSigType CLOCK
        set split [[$split_net getFirstOutput] getInst]
        set split_input [$split findITerm A]
        set tap_input_net [[$inst findITerm A] getNet]
        $split_input disconnect
        $split_input connect $tap_input_net
        incr count
        puts [format "clock tap %s (%d loads, latest leaf %.3f ns): %s takes %d of them" $tap [llength $loads] $worst \
            [$split getName] [llength $side]]
    }
    puts "late taps: $count split, $gated gates buffered"
}

# A clock net that took its pins' box as its guides (reroute_net) keeps them after the route; the fourth round takes
# the guides off every routed clock net ahead of its incremental global route, as the route does anyway.
proc clear_routed_clock_guides {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            $net clearGuides
            incr cleared
        }
    }
    puts "$cleared routed clock nets lose their guides"
}

# The point halfway along a net's guides from one point to another: the guides' boxes, on any layer, are joined where
# they touch, and the shortest chain of box centres from the box nearest the first point to the box nearest the second
# is walked to half its length. Returns {x y} in database units, or {} where the net has no guides.
proc guided_midpoint {net from to} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -unique $boxes]
    set count [llength $boxes]
    if {!$count} {
        return {}
    }
    set centres [lmap box $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    }]
    # the box nearest each end
    set ends {}
    foreach point [list $from $to] {
        lassign $point px py
        set best -1
        set nearest {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $boxes $i] x1 y1 x2 y2
            set d [expr {max(0, $x1 - $px, $px - $x2) + max(0, $y1 - $py, $py - $y2)}]
            if {$best < 0 || $d < $best} {
                set best $d
                set nearest $i
            }
        }
        lappend ends $nearest
    }
    lassign $ends first last
    # Dijkstra over touching boxes, by the distance between centres
    set distance [lrepeat $count -1]
    set previous [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset distance $first 0
    while {1} {
        set current -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $distance $i] >= 0
                    && ($current < 0 || [lindex $distance $i] < [lindex $distance $current])} {
                set current $i
            }
        }
        if {$current < 0 || $current == $last} {
            break
        }
        lset done $current 1
        lassign [lindex $boxes $current] ax1 ay1 ax2 ay2
        lassign [lindex $centres $current] acx acy
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} {
                continue
            }
            lassign [lindex $boxes $i] bx1 by1 bx2 by2
            if {$bx1 > $ax2 || $bx2 < $ax1 || $by1 > $ay2 || $by2 < $ay1} {
                continue
            }
            lassign [lindex $centres $i] bcx bcy
            set d [expr {[lindex $distance $current] + abs($bcx - $acx) + abs($bcy - $acy)}]
            if {[lindex $distance $i] < 0 || $d < [lindex $distance $i]} {
                lset distance $i $d
                lset previous $i $current
            }
        }
    }
    if {[lindex $distance $last] < 0} {
        return {}
    }
    set chain [list $last]
    while {[lindex $chain 0] != $first} {
        set chain [linsert $chain 0 [lindex $previous [lindex $chain 0]]]
    }
    set points [list $from {*}[lmap i $chain {lindex $centres $i}] $to]
    set total 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x1 y1
        lassign [lindex $points $i] x2 y2
        set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set walked 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x1 y1
        lassign [lindex $points $i] x2 y2
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$walked + $step >= $total / 2.0 && $step > 0} {
            set part [expr {($total / 2.0 - $walked) / $step}]
            return [list [expr {$x1 + ($x2 - $x1) * $part}] [expr {$y1 + ($y2 - $y1) * $part}] $total]
        }
        set walked [expr {$walked + $step}]
    }
    return [list {*}$to $total]
}

# A signal net whose loads see more than the given slew at the slow corner on the extraction, and whose guided way from
# its driver to the farthest such load is longer than the given length (um), gets a repeater halfway along its guides,
# which then drives those loads. The design repair buffers a net by its Steiner tree, which for these nets is much
# shorter than the way that the global route led them (the recorded run's slew misses were on nets routed 1.5 to 2.8
# times their pins' box, round the macro rows).
# With min_slack, a net is left alone where a late load's setup slack on the extraction is below it: a repeater is
# timed as a bare pin until the next extraction, and one on the chase path from bank 2 to bank 0 read 0.55 ns after
# its route (runs/routing.rst, last section).
proc split_long_nets {slew length {min_slack ""}} {
    global long_net_repeater
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set late {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                lappend late $term
            }
        }
        if {$driver eq "NULL" || ![llength $late]} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $length * $dbu / 4} {
            continue
        }
        set late [lmap term $late {
            if {[get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max] <= $slew} {
                continue
            }
            set term
        }]
        if {[llength $late] && $min_slack ne ""} {
            set critical 0
            foreach term $late {
                set slack [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slack_max]
                if {$slack ne "" && $slack < $min_slack} {
                    set critical 1
                }
            }
            if {$critical} {
                puts "long net [$net getName]: a load's setup slack is below $min_slack ns, left alone"
                continue
            }
        }
        if {[llength $late]} {
            lappend candidates [list $net $driver $late]
        }
    }
    set count 0
    foreach candidate $candidates {
        lassign $candidate net driver late
        lassign [$driver getAvgXY] found x0 y0
        set farthest {}
        set distance -1
        foreach term $late {
            lassign [$term getAvgXY] found x y
            set d [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$d > $distance} {
                set distance $d
                set farthest [list $x $y]
            }
        }
        set middle [guided_midpoint $net [list $x0 $y0] $farthest]
        if {![llength $middle]} {
            puts "long net [$net getName]: no guides"
            continue
        }
        lassign $middle mx my way
        if {$way < $length * $dbu} {
            continue
        }
        set location [list [expr {$mx / $dbu}] [expr {$my / $dbu}]]
        set pins [lmap term $late {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
        insert_buffer -buffer_cell $long_net_repeater -net [get_nets [$net getName]] -load_pins $pins -location $location \
            -buffer_name long_net_repeater -net_name long_net_repeater_net
        puts [format "long net %s: guided way %.0f um for a box of %.0f um, a repeater at (%.1f, %.1f) drives %d loads" \
            [$net getName] [expr {$way / $dbu}] [expr {$distance / $dbu}] {*}$location [llength $late]]
        incr count
    }
    puts "$count long nets split"
}

# The gate pins that break the antenna rule on the routed block's wires, read before the round takes any wire off;
# clock nets are left out, since they keep their wires, unless their pins span at most the given length (um).
proc antenna_gate_pins {report {clock_span 0}} {
    check_antennas -report_file $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set pins [dict create]
    set net ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Net: (\S+)} $line all net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line all pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            set db_net [[ord::get_db_block] findNet $net]
            if {$db_net eq "NULL"} {
                set db_net [[ord::get_db_block] findNet [string map {\\ {}} $net]]
            }
            if {$db_net eq "NULL"} {
                utl::error FLW 6 "antenna report names net $net, which the block does not have"
            }
            set box [$db_net getTermBBox]
            if {[$db_net getSigType] ne "CLOCK"
                    || [$box dx] + [$box dy] <= $clock_span * [[ord::get_db_block] getDbUnitsPerMicron]} {
                dict set pins $pin 1
            }
        }
    }
    return [dict keys $pins]
}

# A diode beside each given gate pin, on the pin's net as it now stands, set down at the pin itself (for an SRAM, just
# beyond its edge) for place_diodes to legalize; the incremental global route gives the net new guides, so that the route
# that follows reaches it. Returns the diodes. The repair on the global router's routes judges only the nets that the
# round changed, and the whole-block routes left about 80 nets over the antenna ratio in every round.
proc add_antenna_diodes {pins} {
    global cell_prefix
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ${cell_prefix}diode_2]
    set diodes {}
    foreach name $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 7 "no instance for antenna pin $name"
        }
        set term [$inst findITerm [string map {\\ {}} [string range $name [expr {$slash + 1}] end]]]
        if {$term eq "NULL"} {
            utl::error FLW 7 "no pin for antenna pin $name"
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set index 0
        while {[$block findInst antenna_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master antenna_diode_$index]
        lassign [$term getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        if {[[$inst getMaster] isBlock]} {
            # just beyond the macro's edge nearest the pin
            set box [$inst getBBox]
            set gap [expr {round(1 * [$block getDbUnitsPerMicron])}]
            set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
                [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
                [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
                [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
            set core [$block getCoreArea]
            set sides [lmap side $sides {
                lassign $side distance sx sy
                if {$sx < [$core xMin] || $sy < [$core yMin] || $sx > [$core xMax] - [$master getWidth]
                        || $sy > [$core yMax] - [$master getHeight]} {
                    continue
                }
                set side
            }]
            if {![llength $sides]} {
                utl::error FLW 7 "no room beside [$inst getName] for the diode of $name"
            }
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes [list $diode $term]
        puts [format "%s for %s set down at (%.1f, %.1f)" [$diode getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    puts "[llength $diodes] antenna diodes beside gate pins over the ratio on the routed wires"
    return $diodes
}

# The diodes legalized alone, with every other cell held and without the round's channel blockages, so that a diode
# lands beside its pin, also at an SRAM's edge; they are then held while the round legalizes its other cells. Behind
# the channel blockages the sixth round's first trial set down 12 of its 92 diodes 52 to 308 um from their pins.
proc place_diodes {diodes} {
    set block [ord::get_db_block]
    set held {}
    set mine [dict create]
    foreach pair $diodes {
        dict set mine [[lindex $pair 0] getName] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $mine [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach pair $diodes {
        [lindex $pair 0] setPlacementStatus FIRM
    }
}

# The diodes free again, once the round's legalization is done.
proc release_diodes {diodes} {
    foreach pair $diodes {
        [lindex $pair 0] setPlacementStatus PLACED
    }
}

# Signal nets whose loads see a slew over the limit less a margin (percent), on the parasitics loaded: the driver takes
# the next larger size of its kind where the library has one, and otherwise, where its farthest load is 100 um away or
# more and no load's setup slack is under min_slack (ns), a buffer halfway along the net's guides drives the loads. The design repair left such nets alone on the fifth round's extraction (4 found, none changed), and the sixth
# round's first trial ended with 24 slew pins on 8 nets (runs/routing.rst, sixth round).
proc repair_slew_nets {limit margin buffer min_slack} {
    global cell_prefix dont_use_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set threshold [expr {$limit * (1 - $margin / 100.0)}]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set worst 0
        set loads {}
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                continue
            }
            if {[$term isOutputSignal]} {
                set driver $term
                continue
            }
            lappend loads $term
            set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$driver ne "NULL" && $worst > $threshold} {
            lappend found [list $net $driver $loads $worst]
        }
    }
    set sized 0
    set buffered 0
    foreach item $found {
        lassign $item net driver loads worst
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set larger ""
        if {[regexp {^(.*_)(\d+)$} $master all stem size]} {
            set best 0
            foreach lib [[ord::get_db] getLibs] {
                foreach m [$lib getMasters] {
                    set other [string range [$m getName] [string length $stem] end]
                    if {[string first $stem [$m getName]] == 0 && [string is digit -strict $other]
                            && $other > $size && ($best == 0 || $other < $best)
                            && [lsearch -exact $dont_use_cells [$m getName]] < 0} {
                        set best $other
                    }
                }
            }
            if {$best} {
                set larger $stem$best
            }
        }
        if {$larger ne ""} {
            replace_cell [$inst getName] $larger
            puts [format "slew net %s (%.3f ns): %s %s -> %s" [$net getName] $worst [$inst getName] $master $larger]
            incr sized
        } else {
            lassign [$driver getAvgXY] ok x0 y0
            set farthest {}
            set distance -1
            foreach term $loads {
                lassign [$term getAvgXY] ok x y
                set d [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$d > $distance} {
                    set distance $d
                    set farthest [list $x $y]
                }
            }
            set critical 0
            foreach term $loads {
                set slack [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slack_max]
                if {$slack ne "" && $slack < $min_slack} {
                    set critical 1
                }
            }
            if {$critical} {
                puts [format "slew net %s (%.3f ns): a load's setup slack is under %.2f ns, left alone" [$net getName] \
                    $worst $min_slack]
                continue
            }
            if {$distance < 100 * $dbu} {
                puts [format "slew net %s (%.3f ns): %s is the largest %s and its farthest load %.0f um away, left alone" \
                    [$net getName] $worst [$inst getName] $master [expr {$distance / double($dbu)}]]
                continue
            }
            set middle [guided_midpoint $net [list $x0 $y0] $farthest]
            if {[llength $middle]} {
                lassign $middle mx my
            } else {
                lassign $farthest x y
                set mx [expr {($x0 + $x) / 2}]
                set my [expr {($y0 + $y) / 2}]
            }
            set location [list [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
            set pins [lmap term $loads {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
            insert_buffer -buffer_cell $cell_prefix$buffer -net [get_nets [$net getName]] -load_pins $pins \
                -location $location -buffer_name slew_buffer -net_name slew_buffer_net
            puts [format "slew net %s (%.3f ns): %s is the largest %s, a %s at (%.1f, %.1f), halfway to its farthest load, drives its %d loads" \
                [$net getName] $worst [$inst getName] $master $buffer {*}$location [llength $loads]]
            incr buffered
        }
    }
    puts "[llength $found] nets over [format %.3f $threshold] ns: $sized drivers resized, $buffered buffered"
}

# Useful skew at the capture: a register whose setup slack stays under a threshold after the repair, while every path
# that it launches has more than a given slack, takes a delay buffer of its own ahead of its clock pin. On the sixth
# round's first trial the scheduler's request[89] read -0.045 ns at sign-off with 1.355 ns to spare on what it launches,
# and request[25] -0.015 ns with 2.404 ns.
proc delay_capture_clocks {threshold min_out cell limit max_arrival} {
    set block [ord::get_db_block]
    set chosen {}
    foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_count 1 -slack_max $threshold] {
        lappend chosen [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set count 0
    foreach item $chosen {
        lassign $item name slack
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            puts [format "capture %s (%.3f ns): not a register's input, left alone" $name $slack]
            continue
        }
        set out 1e9
        foreach path [find_timing_paths -from [get_pins $inst_name/CLK] -path_delay max -group_path_count 1] {
            set out [expr {min($out, [get_property $path slack])}]
        }
        if {$out < $min_out} {
            puts [format "capture %s (%.3f ns): what it launches has %.3f ns, left alone" $name $slack $out]
            continue
        }
        set pin [get_pins $inst_name/CLK]
        set clocks [get_property $pin clocks]
        set arrival [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui [[lindex $clocks 0] time rise]]}]
        if {$arrival > $max_arrival} {
            puts [format "capture %s (%.3f ns): its clock arrives at %.3f ns, left alone" $name $slack $arrival]
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -net [get_nets [$clock getName]] -load_pins [get_pins $inst_name/CLK] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_skew \
            -net_name clock_skew_net
        [[$inst findITerm CLK] getNet] setSigType CLOCK
        puts [format "capture %s (%.3f ns): a %s ahead of its clock pin (what it launches has %.3f ns)" $name $slack \
            $cell $out]
        incr count
    }
    puts "$count registers take a delay buffer ahead of their clock pin"
}

# The length of a net's guides: each box counts its longer side.
proc guides_length {guides} {
    set length 0
    foreach guide $guides {
        lassign $guide layer via x1 y1 x2 y2
        incr length [expr {max($x2 - $x1, $y2 - $y1)}]
    }
    return $length
}

# A diode that its legalization set down farther than a reach from its gate pin, or whose net the incremental global
# route led a longer way than its former guides, by a ratio and 20 um, is taken out again; a net that then has its
# former pins takes back its former guides and keeps its wire. A diode round on the twelfth run's wires had one SRAM pin's
# diode legalized at the macro's corner, and the net, rerouted by way of it, then drove 485 fF (runs/routing.rst).
proc drop_far_diodes {diodes before old_guides reach ratio} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set kept 0
    set dropped 0
    foreach pair $diodes {
        lassign $pair diode term
        set net [[$diode findITerm DIODE] getNet]
        set name [$net getName]
        lassign [$term getAvgXY] found x y
        set box [$diode getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        set old [expr {[dict exists $old_guides $name] ? [guides_length [dict get $old_guides $name]] : 0}]
        set new 0
        foreach guide [$net getGuides] {
            set gbox [$guide getBox]
            incr new [expr {max([$gbox dx], [$gbox dy])}]
        }
        set reason ""
        if {$distance > $reach} {
            set reason [format "set down %.0f um from its pin" $distance]
        } elseif {!$old} {
            set reason "its net had no former guides"
        } elseif {$new > $ratio * $old + 20 * $dbu} {
            set reason [format "its net's guides %.0f um against %.0f um before" [expr {$new / double($dbu)}] \
                [expr {$old / double($dbu)}]]
        }
        if {$reason eq ""} {
            incr kept
            continue
        }
        puts "diode [$diode getName] on $name taken out: $reason"
        odb::dbInst_destroy $diode
        if {$old && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
            $net clearGuides
            foreach guide [dict get $old_guides $name] {
                lassign $guide layer via x1 y1 x2 y2
                set gbox [odb::Rect]
                $gbox init $x1 $y1 $x2 $y2
                odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $gbox 0
            }
        }
        incr dropped
    }
    puts "antenna diodes: $kept kept, $dropped taken out"
    if {$dropped} {
        # The filler placement reads the legalizer's last picture of the rows, in which a diode taken out still stands:
        # a second diode pass left the sites of its 2 taken-out diodes empty, and the deck read nwell.2a there. A
        # legalization with every cell held renews the picture.
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
}

# A clock buffer taken out of the tree: its loads move to its input's net.
proc bypass_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 8 "no clock buffer $name to take out"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} {
        utl::error FLW 8 "$name drives a port"
    }
    set loads {}
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            lappend loads $term
        }
    }
    odb::dbInst_destroy $inst
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
    puts "clock buffer $name taken out: its [llength $loads] loads now on [$input getName]"
}

# Clock buffers of a new master; a smaller one keeps its place, and the round's legalization then holds it.
proc resize_clock_cells {cells masters_var} {
    upvar $masters_var masters
    global cell_prefix
    set block [ord::get_db_block]
    foreach {name master} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 9 "no clock buffer $name to resize"
        }
        set old [$inst getMaster]
        set new [[ord::get_db] findMaster $cell_prefix$master]
        replace_cell $name $cell_prefix$master
        if {[$new getWidth] <= [$old getWidth] && [dict exists $masters $name]} {
            dict set masters $name $cell_prefix$master
        }
        puts "clock buffer $name: [$old getName] -> $cell_prefix$master"
    }
}

# A net's routed shapes as {layer xMin yMin xMax yMax}: each wire segment on its layer, and each via on the routing
# layers below and above it.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            set box [$shape getBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend shapes [list [$layer getName] {*}$corners]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] {*}$corners]
            }
        }
    }
    return $shapes
}

# Diodes for gate pins over the antenna ratio whose nets keep the way of their present route: each diode is set down
# beside its pin unconnected, so that the incremental global route leaves its net alone, and the net's wire shapes are
# kept for its guides (connect_wire_diodes). Returns {diode pin net shapes} for each.
proc diodes_on_wires {pins} {
    set items {}
    foreach pair [add_antenna_diodes $pins] {
        lassign $pair diode term
        set net [$term getNet]
        lappend items [list $diode $term [$net getName] [wire_shapes $net]]
        [$diode findITerm DIODE] disconnect
    }
    return $items
}

# After the round's legalization: a diode farther than a reach (um) from its pin is taken out; the others join their
# nets, whose guides become their former wire shapes, a margin (um) wider, and a box over the pin and the diode on the
# lowest layers; the net's wire is then taken off for the route. Where the round's global route has already given the
# net new guides, it keeps them and takes the box. In a trial on the thirteenth run's database, the control clock
# trunk's corner net routed so again took 445.6 um of met1 and 444.9 um of met3 against 442.2 um and 445.8 um before,
# while with the incremental global route's guides an earlier mend took that trunk's earliest clock pin from 3.006 ns
# to 2.885 ns (runs/routing.rst, seventh round).
proc connect_wire_diodes {items reach margin} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin * $dbu)}]
    set kept 0
    set dropped 0
    foreach item $items {
        lassign $item diode term name shapes
        set net [$block findNet $name]
        lassign [$term getAvgXY] found x y
        set box [$diode getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        if {$distance > $reach} {
            puts [format "diode %s on %s taken out: set down %.0f um from its pin" [$diode getName] $name $distance]
            odb::dbInst_destroy $diode
            incr dropped
            continue
        }
        [$diode findITerm DIODE] connect $net
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                set guide [odb::Rect]
                $guide init [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
                set layer [$tech findLayer $layer]
                odb::dbGuide_create $net $layer $layer $guide 0
            }
            odb::dbWire_destroy [$net getWire]
            set how "its former wire as guides"
        } else {
            set how "the round's new guides"
        }
        set stub [odb::Rect]
        set pad [expr {3 * $dbu}]
        $stub init [expr {min([$box xMin], $x) - $pad}] [expr {min([$box yMin], $y) - $pad}] \
            [expr {max([$box xMax], $x) + $pad}] [expr {max([$box yMax], $y) + $pad}]
        foreach layer {li1 met1 met2} {
            set layer [$tech findLayer $layer]
            odb::dbGuide_create $net $layer $layer $stub 0
        }
        puts [format "diode %s on %s, %.0f um from its pin, with %s" [$diode getName] $name $distance $how]
        incr kept
    }
    puts "diodes on kept routes: $kept joined, $dropped taken out"
    if {$dropped} {
        # as in drop_far_diodes: the legalizer's picture of the rows is renewed once a diode is gone
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
}

# An SRAM input pin over the antenna ratio whose net is one buffer's output alone: the buffer moves to just beyond the
# macro's edge nearest the pin, so that the long wire runs on its input's net, and the pin's net is short. Run inside
# the incremental global route, so that both nets take new guides. One diode_2 raises the ratio allowed on met4 by
# about 170 (3,135 on these nets), while the thirteenth run's two such pins read 4,305 and 4,061 over about 155 um of
# met4. Returns {buffer pin} for each, for place_diodes.
proc move_macro_input_drivers {pins} {
    set block [ord::get_db_block]
    set gap [expr {round(1 * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set moved {}
    foreach name $pins {
        set slash [string last / $name]
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string map {\\ {}} [string range $name [expr {$slash + 1}] end]]]}]
        if {$term eq "NULL" || ![[$inst getMaster] isBlock]} {
            utl::error FLW 10 "antenna pin $name is not a macro pin"
        }
        set net [$term getNet]
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
                || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} {
            puts "antenna pin $name: its net is not one buffer's output alone, left alone"
            continue
        }
        set buffer [$driver getInst]
        lassign [$term getAvgXY] found x y
        set box [$inst getBBox]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $height}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
        set sides [lmap side $sides {
            lassign $side distance sx sy
            if {$sx < [$core xMin] || $sy < [$core yMin] || $sx > [$core xMax] - $width || $sy > [$core yMax] - $height} {
                continue
            }
            set side
        }]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
        lassign [$buffer getLocation] ox oy
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        lappend moved [list $buffer $term]
        puts [format "%s, the only driver of %s, moved from (%.1f, %.1f) to (%.1f, %.1f)" [$buffer getName] $name \
            [expr {$ox / 1000.0}] [expr {$oy / 1000.0}] [expr {$bx / 1000.0}] [expr {$by / 1000.0}]]
    }
    return $moved
}

# Clock pins that move to another clock buffer's net: {instance pin buffer} each.
proc move_clock_pins {moves} {
    set block [ord::get_db_block]
    foreach {name pin buffer} $moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        set driver [$block findInst $buffer]
        if {$inst eq "NULL" || $driver eq "NULL"} {
            utl::error FLW 11 "no cell $name or $buffer for a clock pin's move"
        }
        set term [$inst findITerm $pin]
        set old [$term getNet]
        set new [[$driver findITerm X] getNet]
        $term disconnect
        $term connect $new
        puts "clock pin $name/$pin moves from [$old getName] to [$new getName]"
    }
}

# Cells of another master: {instance master} each.
proc resize_cells {cells} {
    global cell_prefix
    set block [ord::get_db_block]
    foreach {name master} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 12 "no cell $name to resize"
        }
        set old [[$inst getMaster] getName]
        replace_cell $name $cell_prefix$master
        puts "cell $name: $old -> $cell_prefix$master"
    }
}
