# Detailed route and fill

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

# Nets that the global route led out of the band round a macro row, with their pins all in the band, and clock nets
# led far beyond their pins, take their pins' box as guides. Set before the ECO's extraction, their wires then reach
# the timing repair.
straighten_band_nets $straighten_distance

detailed_route -output_drc $run/reports/detail_route_drc.rpt -verbose 1

# Fill cells carry only rails and wells, so they go in after routing without touching its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_route
