# The seventh ECO round's mend, in a session of its own (as the sixth round's): the nets at the route's last markers
# routed again among the kept wires, then a further diode pass on kept routes for gate pins still over the antenna
# ratio, fill and the final views (runs/routing.rst, seventh round).

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_7_route.odb

mend_route $run/reports/eco_seventh_route_drc.rpt $eco_mend_passes 1e9
puts "after the mend: [check_antennas] antenna misses"

set pins [antenna_gate_pins $run/reports/6_final_antenna_2.rpt 1e9]
set pins [lmap name $pins {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? [continue] : $name}
}]
if {[llength $pins]} {
    set before [net_connections]
    remove_fillers
    set wire_diodes [diodes_on_wires $pins]
    place_diodes [lmap item $wire_diodes {lrange $item 0 1}]
    release_diodes [lmap item $wire_diodes {lrange $item 0 1}]
    connect_wire_diodes $wire_diodes $eco_seventh_diode_reach $eco_seventh_guide_margin
    puts "antenna pass 2"
    eco_route_and_mend $before $eco_sixth_route_passes
} else {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# final views
mend_names
save_stage 6_final
write_def $run/6_final.def
write_verilog $run/6_final.v
