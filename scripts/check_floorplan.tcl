# Floorplan and scan targets, held against a placed database and the flow's settings

source flow/settings.tcl
set database $::env(CHECK_DB)
set start_database [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : $database}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {item passed detail} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# targets
set planned_utilization 0.45
set utilization_tolerance 0.02
set planned_aspect 1.6
set aspect_tolerance 0.1
set least_channel 30.0
set planned_signal_layers {met1 met2 met3 met4}
set planned_rows {
    north {u_core.u_desc_store.u_bank0.u_sram MX u_core.u_desc_store.u_bank1.u_sram MX u_core.u_queue_state.u_qstate.u_sram MX}
    south {u_core.u_desc_store.u_bank2.u_sram R0 u_core.u_desc_store.u_bank3.u_sram R0 u_core.u_release.u_stats.u_sram R0}
}
set planned_sides {
    west {enq_* s_axi_*}
    east {fab_* crd_*}
    south {clk ctrl_phase rst_n ctrl_rst_n scan_* test_mode}
}
set planned_chains 8
set clock_corner_reach 40.0

# flow settings
check settings [expr {abs($target_utilization - $planned_utilization) < 1e-6}] "target utilization $target_utilization"
check settings [expr {abs($aspect_ratio - $planned_aspect) < 1e-6}] "aspect ratio $aspect_ratio"
check settings [expr {$macro_channel >= $least_channel}] "macro channel $macro_channel um"
check settings [expr {$signal_layers eq $planned_signal_layers}] "signal layers $signal_layers"
set pin_layers [list $horizontal_pin_layer $vertical_pin_layer]
check settings [expr {[llength [lsearch -all -inline -exact $planned_signal_layers $horizontal_pin_layer]] == 1
    && [llength [lsearch -all -inline -exact $planned_signal_layers $vertical_pin_layer]] == 1}] "pin layers $pin_layers"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
check outline [expr {abs($aspect - $planned_aspect) <= $aspect_tolerance}] \
    [format "%.1f x %.1f um, %.2f:1, wide side horizontal" $die_width $die_height $aspect]

# macro rows and orientation
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
set planned_names {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {row entries} $planned_rows {
    set previous_x -1
    foreach {name orientation} $entries {
        lappend planned_names $name
        if {![dict exists $macros $name]} {
            check macros 0 "$name is missing"
            continue
        }
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        set in_row [expr {$row eq "north" ? [$box yMin] > $core_middle : [$box yMax] < $core_middle}]
        check rows [expr {$in_row && [$box xMin] > $previous_x}] "$name in the $row row, in order from the west"
        check orientation [expr {[$inst getOrient] eq $orientation}] "$name [$inst getOrient], planned $orientation"
        set previous_x [$box xMin]
    }
}
check macros [expr {[lsort [dict keys $macros]] eq [lsort $planned_names]}] "[dict size $macros] macros, as planned"

# channels
# Each macro keeps its own channel, so neighbouring macros stand two channels apart.
set keepouts {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set edge_gap [microns [tcl::mathfunc::min [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]]
    check channels [expr {$edge_gap >= $least_channel}] [format "%s %.1f um from the die edge" $name $edge_gap]
    dict for {other other_inst} $macros {
        if {[string compare $other $name] <= 0} {
            continue
        }
        set other_box [$other_inst getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        set gap [microns [expr {max($gap_x, $gap_y)}]]
        check channels [expr {$gap >= 2 * $least_channel}] [format "%s to %s %.1f um" $name $other $gap]
    }
    set margin [expr {round($least_channel * $dbu)}]
    lappend keepouts [list [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
        [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
}

proc in_keepout {x y} {
    global keepouts macros
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Channels hold only taps, ties, buffers and inverters, and cells that meet a macro pin or a port directly or
# through buffers.
proc passes_signal {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} [$master getName]]
}
proc serves_edge {inst {depth 0}} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[[$other_inst getMaster] isBlock]} {
                return 1
            }
            if {$depth < 4 && $other_inst ne $inst && [passes_signal [$other_inst getMaster]]
                && [serves_edge $other_inst [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tap|conb|buf|clkbuf|inv|clkinv|dlygate|dlymetal|diode|decap|fill)} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {[in_keepout $x $y] && ![serves_edge $inst]} {
        lappend intruders [$inst getName]
    }
}
check channels [expr {![llength $intruders]}] "[llength $intruders] logic cells in the channels [lrange $intruders 0 4]"

# utilization at the start of placement
# Cells and taps are counted over the core outside the macros and their channels.
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $bx2 >= $x2} {
                lappend spans [list $by1 $by2]
            }
        }
        set covered 0
        set reach -1e18
        foreach span [lsort -index 0 -integer $spans] {
            lassign $span y1 y2
            if {$y2 > $reach} {
                set covered [expr {$covered + $y2 - max($y1, $reach)}]
                set reach $y2
            }
        }
        set area [expr {$area + double($x2 - $x1) * $covered}]
    }
    return $area
}
set start [odb::dbDatabase_create]
odb::read_db $start $start_database
set cell_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set free_area [expr {double([$core dx]) * [$core dy] - [union_area $keepouts]}]
set utilization [expr {$cell_area / $free_area}]
check utilization [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.3f mm2 outside macros and channels, in %s" [expr {100 * $utilization}] \
        [expr {$free_area / $dbu / $dbu / 1e6}] [file tail $start_database]]

# pin sides
set west_channel_end [$die xMax]
dict for {name inst} $macros {
    if {[[$inst getBBox] yMax] < $core_middle} {
        set west_channel_end [expr {min($west_channel_end, [[$inst getBBox] xMin])}]
    }
}
set band_bottom [$core yMin]
set band_top [$core yMax]
dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
proc side_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set planned_side ""
    dict for {side patterns} $planned_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned_side $side
            }
        }
    }
    set side [side_of $box]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set placed [expr {$side eq $planned_side && [$layer getName] in $planned_signal_layers}]
    if {$side in {west east}} {
        set placed [expr {$placed && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
    } elseif {$side eq "south"} {
        set placed [expr {$placed && [$box xMax] <= $west_channel_end}]
    }
    if {$name eq "clk"} {
        set placed [expr {$placed && [microns [expr {[$box xMin] - [$die xMin]}]] <= $clock_corner_reach}]
    }
    if {!$placed} {
        lappend misplaced "$name ($side)"
    }
    incr counted
}
check pins [expr {![llength $misplaced]}] "$counted signal pins on their planned edges; off: [lrange $misplaced 0 5]"

# routing layers
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    foreach shape [$wire getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] ni $planned_signal_layers} {
            incr high_wires
        }
    }
}
check layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above met4"

# power feed points
# Each feed point of the sign-off configuration lies on a met5 strap end of its own net. A strap end left out
# only makes the drop look worse, so it is counted but passes.
set configuration [read [set channel [open signoff/assabet_voq.toml]]]
close $channel
set stale {}
set fed 0
set ends 0
foreach net_name [list $power_net $ground_net] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"
                && [$wire xMin] <= [$die xMin] && [$wire xMax] >= [$die xMax]} {
                lappend straps $wire
                incr ends 2
            }
        }
    }
    regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $configuration -> listed
    foreach {- x y} [regexp -all -inline {\["met5", ([\d.]+), ([\d.]+)\]} $listed] {
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($y * $dbu)}]
        set on_strap 0
        foreach wire $straps {
            if {$x_dbu >= [$wire xMin] && $x_dbu <= [$wire xMax] && $y_dbu >= [$wire yMin] && $y_dbu <= [$wire yMax]} {
                set on_strap 1
            }
        }
        set at_edge [expr {$x_dbu - [$die xMin] < 5 * $dbu || [$die xMax] - $x_dbu < 5 * $dbu}]
        if {$on_strap && $at_edge} {
            incr fed
        } else {
            lappend stale "$net_name $x,$y"
        }
    }
}
check power [expr {![llength $stale]}] "$fed of $ends met5 strap ends fed; off a strap end: [lrange $stale 0 3]"

# scan chains
# A chain runs from scan_in[i] through buffers to a flop's SCD, from its Q to the next SCD, and so on to scan_out[i].
proc chain_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend found $term
        }
    }
    return $found
}
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}
# A reset synchronizer's first stage takes a reset port on D, perhaps through a buffer.
proc first_reset_stage {inst} {
    set term [$inst findITerm D]
    if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
        return 0
    }
    for {set depth 0} {$depth < 3} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n ctrl_rst_n}} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
# The next flop of a chain, or its scan output, reached from a net through buffers only. Repair may buffer a
# flop's functional loads too, so every buffered branch is searched, nearest first.
proc next_link {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set buffers {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list end {}]
                }
            }
            foreach term [chain_loads $net] {
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SCD"} {
                    return [list flop $inst]
                }
                if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                    lappend buffers [output_net $inst]
                }
            }
        }
        set frontier [lsearch -all -inline -exact -not $buffers NULL]
    }
    return [list none {}]
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
    }
}
if {![llength $scan_flops]} {
    check chains 0 "no scan flops in the database"
} else {
    set lengths {}
    set chained {}
    set chain_failures {}
    for {set i 0} {$i < $planned_chains} {incr i} {
        set net [[$block findBTerm "scan_in\[$i\]"] getNet]
        set length 0
        set last ""
        for {set step 0} {$step < 100000} {incr step} {
            lassign [next_link $net "scan_out\[$i\]"] kind inst
            if {$kind eq "end"} {
                break
            }
            if {$kind eq "none"} {
                lappend chain_failures "chain $i breaks after $length flops"
                break
            }
            incr length
            lappend chained [$inst getName]
            set last $inst
            set net [output_net $inst]
        }
        lappend lengths $length
        if {$last ne "" && [first_reset_stage $last]} {
            lappend chain_failures "chain $i ends on the synchronizer stage [$last getName]"
        }
    }
    set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check chains [expr {![llength $chain_failures] && $unchained == 0 && $spread <= 1}] \
        "lengths $lengths, $unchained scan flops off the chains [lrange $chain_failures 0 2]"
}

if {$failures} {
    puts "check_floorplan: $failures items failed on $database"
    exit 1
}
puts "check_floorplan: all items passed on $database"
