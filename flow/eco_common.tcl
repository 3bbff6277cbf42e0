# Settings and procedures of the ECO stages, beside flow/common.tcl, so that a change to the ECO rebuilds only the
# stages after the detailed route.

# settings
# The ECO repairs setup on its own extraction to this margin. Sign-off reads setup within about 50 ps of such an
# extraction, and each stage's worst slack less its margin must not be more optimistic than the signed-off slack.
set eco_setup_margin 0.1
# The second setup repair reads the nets that the ECO makes on the placement estimate, and their route cost bank 2's
# read data path about 0.3 ns against it in the west-end run, so that repair keeps this margin.
set eco_estimate_setup_margin 0.4
# Sign-off also checks hold at tt, where the crossings from clk_ctrl to clk miss by less than at ff.
set eco_hold_margin 0.05
# The hold round at ff adds this to the crossings' hold uncertainty of the constraints (0.05 ns).
set eco_crossing_uncertainty 0.05
set eco_crossing_hold_margin 0.1
# The second design repair, on the placement estimate, aims this far (per cent) below the slew and capacitance limits.
set eco_estimate_design_margin 20
# Clock nets with a pin over this slew at ss on the extraction (about 140 ps at tt) get a larger driver.
set eco_clock_pin_slew 0.225
# Clock pins that arrive more than this before the latest, at ss on the extraction, take a delay buffer.
set eco_clock_skew 0.55
# Antenna rounds after the ECO's route, for what its new wires break, and the ratio margin (per cent) of every diode
# that the ECO places.
set eco_antenna_rounds 2
set eco_antenna_margin 10
# Passes of each detailed route of the ECO's changed nets, and attempts, each of which tears up the nets of the markers
# left; the last attempt runs up to the router's full count. Torn up after ten passes, the nets round 199 markers took
# 2,252 in the next pass, while the router's own schedule of passes had brought 2,986 down to 199: the first attempt
# runs the full schedule. On the first frame-count run it ended on one short between a control net and a clock leaf
# net whose wire the ECO keeps, so a second attempt tears up the nets round what is left.
set eco_route_passes 64
set eco_route_attempts 2
set eco_route_last_passes 64
# Routes run again after a detailed route that left a net's wire in pieces (DRT-0206), each time without the wires of
# the nets that it named.
set eco_route_breaks 3
# Rounds that move the cells under markers left after the routes, and how far (um) beyond a marker such a cell may
# reach. In the first antenna round of the ECO of commit c628c0e a met2 short between two signal nets stayed over a tap
# cell, 0.16 um from the cells on either side, through both attempts of the route.
set eco_mend_rounds 2
set eco_mend_margin 0.5
# Nets whose guides reach within this many um of a marker left by an attempt are torn up for the next one.
set eco_tear_margin 2.0

# procedures
# ECO rounds
proc report_misses {label} {
    set summary [format "%s: setup %.3f ns (total %.3f ns), hold %.3f ns, %d slew, %d capacitance and %d antenna misses" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [check_antennas]]
    puts $summary
}

# A place 3 um outside the macro edge nearest to the given pin of the macro, level with the pin, in um.
proc macro_pin_location {inst term} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    lassign [$term getAvgXY] found x y
    set offset [expr {3 * $dbu}]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    set location [lindex [list [list [expr {[$box xMin] - $offset}] $y] [list [expr {[$box xMax] + $offset}] $y] \
        [list $x [expr {[$box yMin] - $offset}]] [list $x [expr {[$box yMax] + $offset}]]] $side]
    return [lmap value $location {expr {double($value) / $dbu}}]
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

# The ECO's route: the nets whose pins it changed or moved lose their wires, and every other net keeps its wire and its
# guides. Antennas are then judged on the kept detailed wires, which are the wires of the detailed route stage, and the
# diodes go in beside the gate pins with every placed cell held, so that their nets are routed with the changed ones in
# one route. The router routes the nets without wires and may tear up a kept one that it has guides for: with the
# guides of the kept nets taken off, the router could not move them, and its markers stalled near 160 after fourteen
# passes. What the new wires break is repaired the same way, each round with a route of its own.
proc eco_route_changed {before} {
    global run cell_prefix fill_cells eco_antenna_rounds eco_antenna_margin
    set block [ord::get_db_block]
    set guides [net_guides]
    route_changed_nets $before

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set violations [check_antennas]
    if {$violations} {
        repair_antennas ${cell_prefix}diode_2 -iterations 1 -ratio_margin $eco_antenna_margin
    }
    set changed [route_changed_nets $before]
    puts "detailed route of the $changed nets that the round changed, with the diodes of $violations nets over the\
        antenna ratio on the kept wires"
    route_until_clean $guides
    for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
        set violations [check_antennas]
        if {!$violations} {
            break
        }
        set before [net_connections]
        repair_antennas ${cell_prefix}diode_2 -iterations 1 -ratio_margin $eco_antenna_margin
        set changed [route_changed_nets $before]
        puts "antenna round $round: $violations nets over the ratio, $changed nets take diodes and are routed again"
        route_until_clean $guides
    }
    mend_markers $guides
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set markers [llength [marker_nets $run/reports/eco_route_drc.rpt]]
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
        }
    }
    puts "after detailed route: markers on $markers nets, $unrouted unrouted nets, [check_antennas] antenna misses"
    if {$markers || $unrouted} {
        write_db $run/6_final_failed.odb
        utl::error FLW 3 "The ECO's route left markers on $markers nets and $unrouted unrouted nets."
    }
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
# Markers that the routes leave on a pin that the router cannot reach mend by moving the cells under them: each such
# cell moves one row and is legalized with every other cell fixed, and the nets whose pins moved are routed again.
# On the first frame-count run a short between cfg_frame_size[10] and a clock leaf net stayed on a hold buffer's pin
# through both attempts of the route.
proc mend_markers {guides} {
    global run eco_mend_rounds eco_mend_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $eco_mend_rounds} {incr round} {
        set channel [open $run/reports/eco_route_drc.rpt]
        set text [read $channel]
        close $channel
        set boxes {}
        foreach {all x1 y1 x2 y2} [regexp -all -inline \
                {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
            lappend boxes [list [expr {round(($x1 - $eco_mend_margin) * $dbu)}] \
                [expr {round(($y1 - $eco_mend_margin) * $dbu)}] [expr {round(($x2 + $eco_mend_margin) * $dbu)}] \
                [expr {round(($y2 + $eco_mend_margin) * $dbu)}]]
        }
        if {![llength $boxes]} {
            return
        }
        set moved {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getPlacementStatus] ne "FIRM" || [$master getType] ne "CORE"
                    || [regexp {tapvpwrvgnd|fill|decap} [$master getName]]} {
                continue
            }
            set box [$inst getBBox]
            foreach marker $boxes {
                lassign $marker x1 y1 x2 y2
                if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                    lappend moved $inst
                    break
                }
            }
        }
        if {![llength $moved]} {
            return
        }
        foreach inst $moved {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
        }
        detailed_placement
        set changed 0
        foreach inst $moved {
            $inst setPlacementStatus FIRM
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    $net clearGuides
                    reroute_net $net
                    incr changed
                }
            }
        }
        puts "mend round $round: [llength $boxes] markers, [llength $moved] cells under them moved, $changed nets routed again"
        route_until_clean $guides
    }
}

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

# A detailed route that ends on a net whose wire it left in pieces stops with DRT-0206, after writing its wires to the
# database. In the first antenna round of the ECO of commit c628c0e it broke scan_in[0], which that round had not
# changed, in its fourth pass. The router names such nets only on its standard output, which the flow writes to the
# stage's log: each net named there loses its wire and keeps its guides, and the route runs again, up to
# eco_route_breaks times. Where the output is no file, or names no net, the error stands.
proc eco_detailed_route {report passes} {
    global eco_route_breaks
    set block [ord::get_db_block]
    set log ""
    catch {set log [file normalize [file readlink /proc/self/fd/1]]}
    for {set break 0} {1} {incr break} {
        set offset [expr {$log ne "" && [file isfile $log] ? [file size $log] : -1}]
        if {![catch {detailed_route -output_drc $report -droute_end_iter $passes -verbose 1} message options]} {
            return
        }
        if {![string match *DRT-0206* $message] || $offset < 0 || $break >= $eco_route_breaks} {
            return -options $options $message
        }
        flush stdout
        set channel [open $log]
        seek $channel $offset
        set text [read $channel]
        close $channel
        set names [lsort -unique [lmap {all name} [regexp -all -inline -line {checkConnectivity break, net (\S+)$} $text] \
            {set name}]]
        set nets [lmap name $names {$block findNet $name}]
        if {![llength $nets] || "NULL" in $nets} {
            return -options $options $message
        }
        foreach net $nets {
            reroute_net $net
        }
        puts "detailed route stopped on the broken wire of [join $names {, }]: those nets lose their wires and the\
            route runs again"
    }
}

# Each attempt runs a set of passes. Where markers are left, every net whose guides from before the round reach within
# a margin of a marker loses its wire, so that the next attempt routes the spot afresh; torn-up nets without guides
# take back their guides, or their pins' box. The last attempt runs up to the full count of passes.
proc route_until_clean {guides} {
    global run eco_route_passes eco_route_attempts eco_route_last_passes eco_tear_margin
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set margin [expr {round($eco_tear_margin * [$block getDbUnitsPerMicron])}]
    set report $run/reports/eco_route_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        set passes [expr {$attempt == $eco_route_attempts ? $eco_route_last_passes : $eco_route_passes}]
        eco_detailed_route $report $passes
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

# Routed clock nets lose their guides ahead of the ECO's incremental global route, so that the router keeps their
# wires.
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
