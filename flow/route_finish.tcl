# Fill after the detailed route

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_2_route_wires.odb

# antennas
# What the detailed wires still break after the global route stage's repair is repaired by the ECO, whose diodes are
# routed in its one route with the nets that it changes. A round here took a route of its own: its 232 diodes on 63
# nets started the route again from 6,222 markers, still over 100 after twenty passes.
puts "antennas on the detailed wires: [check_antennas] nets over the ratio, left to the ECO"

# Fill cells carry only rails and wells, so they go in after routing without touching its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_route
