# The sixth ECO round's mend, in a session of its own: the nets at the route's last markers, clock nets among them,
# routed again among the kept wires; then further diode passes for the gate pins that the route left over the antenna
# ratio, each routing only its diode nets. In one session with the route, a resized buffer's pin
# legalized under the control clock trunk's kept wire left a short that the mend, and a second mend with the trunk's
# wire taken off too, did not clear in 30 passes each; from the saved database a fresh session cleared it
# (runs/routing.rst, sixth round).

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_6_route.odb

mend_route $run/reports/eco_sixth_route_drc.rpt $eco_mend_passes 1e9
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "after the mend: [check_antennas] antenna misses"

for {set pass 2} {$eco_sixth_diodes && $pass <= $eco_sixth_antenna_passes} {incr pass} {
    set antenna_pins [antenna_gate_pins $run/reports/6_6_mend_antenna_$pass.rpt $eco_mend_clock_span]
    if {![llength $antenna_pins]} {
        break
    }
    set before [net_connections]
    set old_guides [net_guides]
    clear_routed_clock_guides
    set masters [eco_begin]
    set diodes [add_antenna_diodes $antenna_pins]
    place_diodes $diodes
    eco_place_and_guide $masters
    release_diodes $diodes
    drop_far_diodes $diodes $before $old_guides $eco_sixth_diode_reach $eco_sixth_diode_detour
    puts "antenna pass $pass"
    eco_route_and_mend $before $eco_sixth_route_passes
}

# the names that the final views take, as the sixth round's final database had them
mend_names
save_stage 6_6_mend
