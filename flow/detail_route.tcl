# Detailed route and fill

source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

detailed_route -output_drc $run/reports/detail_route_drc.rpt -verbose 1

# Fill cells carry only rails and wells, so they go in after routing without touching its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_route
