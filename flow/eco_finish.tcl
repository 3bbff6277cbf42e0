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
