# The ECO's route, finished in a session of its own, where eco.tcl stopped with markers left on its route and wrote
# 6_final_failed.odb. The Makefile runs this only then.
#
# Why a new session: after a detailed route has stopped on DRT-0206, the router keeps its own copy of the design in
# the session, and what it holds no longer matches the database. On the ECO of commit 1f267ed, after the route had
# stopped on the broken wire of scan_in[0] and been run again, every later route and both mend rounds ended on the
# same two met2 shorts between net12278 and net13386 at (1785.42, 583.03), where the database holds no wire of either
# net (read from the written DEF), together with two spacing markers on _16826_. A new session that read the same
# database and moved the cells under the markers routed clean, on the database of that ECO's first antenna round.

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
load_stage 6_final_failed.odb
set block [ord::get_db_block]

# The same route and mend as the ECO's, with every placed cell held and the fillers out.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set guides [net_guides]
puts "new session on 6_final_failed.odb: [llength [marker_nets $run/reports/eco_route_drc.rpt]] nets with markers\
    from the ECO's session"
route_until_clean $guides
mend_markers $guides

# Clock nets that the ECO's session rerouted onto met1. In that ECO the route left clock_gates_corner_net (the trunk of
# the core gate twins) with 790 um of met1 against 55 um before the ECO, and clock_corner_net with 991 um: the leaf
# of tap 8's gate twin read 0.92 ns of slew at ss against 0.75 ns. Each clock net whose met1 grew by more than
# eco_clock_met1_growth um against the hold round's database loses its wire and is routed again in guides round that
# database's wire of the net, eco_clock_guide_margin um wider, and round each of its cells on met1 to met3.
set eco_clock_met1_growth 100
set eco_clock_guide_margin 3.45
proc layer_length {net layer} {
    set length 0
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia] && [[$shape cget -layer] getName] eq $layer} {
                set rect [$box getBox]
                incr length [expr {max([$rect dx], [$rect dy])}]
            }
        }
    }
    return $length
}
# Each wire segment of a net as {layer x1 y1 x2 y2}.
proc wire_boxes {net} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                set rect [$box getBox]
                lappend boxes [list [[$shape cget -layer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}
set earlier_guides [dict create]
set dbu [$block getDbUnitsPerMicron]
set earlier_db [odb::dbDatabase_create]
odb::read_db $earlier_db $run/6_1_eco.odb
set earlier [[$earlier_db getChip] getBlock]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set now [layer_length $net met1]
    set old [$earlier findNet [$net getName]]
    set was [expr {$old eq "NULL" ? 0 : [layer_length $old met1]}]
    if {$now - $was > $eco_clock_met1_growth * $dbu && $old ne "NULL"} {
        dict set earlier_guides [$net getName] [wire_boxes $old]
        puts [format "clock net %s: %.1f um of met1, %.1f um before the ECO, routed again" [$net getName] \
            [expr {double($now) / $dbu}] [expr {double($was) / $dbu}]]
        lappend clock_nets $net
    }
}
odb::dbDatabase_destroy $earlier_db
if {[llength $clock_nets]} {
    set tech [ord::get_db_tech]
    set margin [expr {round($eco_clock_guide_margin * $dbu)}]
    foreach net $clock_nets {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        foreach box [dict get $earlier_guides [$net getName]] {
            lassign $box layer x1 y1 x2 y2
            set rect [odb::Rect]
            $rect init [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect 0
        }
        foreach term [$net getITerms] {
            set pin [[$term getInst] getBBox]
            foreach layer {met1 met2 met3} {
                set rect [odb::Rect]
                $rect init [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
                    [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]
                odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect 0
            }
        }
    }
    set guides [net_guides]
    route_until_clean $guides
    mend_markers $guides
    foreach net $clock_nets {
        puts [format "clock net %s: %.1f um of met1 after its new route" [$net getName] \
            [expr {double([layer_length $net met1]) / $dbu}]]
    }
}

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
set antennas [check_antennas]
puts "after the route in the new session: markers on $markers nets, $unrouted unrouted nets, $antennas antenna misses"
if {$markers || $unrouted} {
    utl::error FLW 6 "The ECO's route in a new session left markers on $markers nets and $unrouted unrouted nets."
}

mend_names
save_stage 6_final
write_def $run/6_final.def
write_verilog $run/6_final.v
